include = "signoff/height_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/height_engine.v"
def = "build/place/height_engine.def"
gds = "build/final/height_engine.gds"

# functional mode: both clocks at their own periods, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift: both clocks at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched by location after the first global placement"
