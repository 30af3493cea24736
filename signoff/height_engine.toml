include = "signoff/height_engine.limits.toml"
design = "design.json"

# the build folder, so a run can judge another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/height_engine.v"
def = "$build/finish/height_engine.def"
gds = "$build/finish/height_engine.gds"

# functional mode: both clocks at their own periods, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift: both clocks at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the abstract and timing models of the release, committed under views/ and built again by make views
[[rebuilt]]
committed = "views/height_engine.lef"
built = "$build/views/height_engine.lef"

[[rebuilt]]
committed = "views/height_engine_*.lib"
built = "$build/views/height_engine_*.lib"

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

# resets arrive asynchronously and pass through reset_sync in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's raw reset reaches only the two-stage reset synchronizer of that domain"

# four-phase handshake levels between the pixel and ring domains
[[crossing]]
scheme = "synchroniser"
from = ["crossing.load_acknowledge", "crossing.load_request", "crossing.pixel_reload_wanted", "crossing.ring_resetting", "crossing.status_acknowledge", "crossing.status_request"]
reason = "load and status handshake levels, each bit through its own two-flop sync_cell"

# the ring registers are loaded into the shadow copy only while the synchronized load request is seen
[[crossing]]
scheme = "qualified"
from = ["ring.control", "ring.fuse_tolerance", "ring.negative0", "ring.negative1", "ring.positive0", "ring.positive1", "ring.reference0", "ring.reference1", "ring.weight_gap", "ring.weight_spatial", "ring.weight_strength", "ring.weight_temporal"]
to = ["crossing.shadow_config"]
reason = "held data: the ring registers refuse writes from the load request until its acknowledge has been seen, a ring reset clears them a ring cycle after it clears the request, and the shadow copy loads only while the synchronized request is high"

# the held status register is copied into the ring domain only on the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["crossing.status_held"]
to = ["crossing.status_abandoned", "crossing.status_errors", "crossing.status_frames"]
reason = "held data: status_held changes only at a capture, outside a pixel reset and while the acknowledge is low. The acknowledge is kept through a pixel reset while its request is seen, and falls only after the ring has copied status_held on the synchronized acknowledge and lowered the request"

# planted faults on the register ring's refusal and bank, which the crossing run shows
[[fault]]
patch = "tests/cases/fault_ring_commit_reload.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_bank_write_busy.patch"
fails = "bench"
