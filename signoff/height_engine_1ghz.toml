include = "signoff/height_engine_1ghz.limits.toml"
# release 1.1's function with the grade's constraints, from the grade's patched copy
design = "$build/grade_1ghz/design.json"

# the build folder, so a run can judge another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/grade_1ghz/build/synth/height_engine.v"
def = "$build/grade_1ghz/build/finish/height_engine.def"
gds = "$build/grade_1ghz/build/finish/height_engine.gds"

# functional mode: the pixel clock at 1 GHz, the ring clock at its own period, scan_en held low
[[mode]]
name = "func"
sdc = ["$build/grade_1ghz/tree/constraints/func.sdc"]

# scan shift: both clocks at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["$build/grade_1ghz/tree/constraints/shift.sdc"]

# the grade's abstract and timing models, committed beside the releases' and built again by make grade_views
[[rebuilt]]
committed = "views/grade_1ghz/height_engine.lef"
built = "$build/grade_1ghz/build/views/height_engine.lef"

[[rebuilt]]
committed = "views/grade_1ghz/height_engine_*.lib"
built = "$build/grade_1ghz/build/views/height_engine_*.lib"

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
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched by location after the first global placement, the spare flip-flops with them"

# either grade fits the same place in the chip
[frozen]
start = "$build/release_1_2/finish/height_engine.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a new layout of the same block, so it keeps release 1.2's outline, pin places and pin order and the chip can take either grade in the same place; cells, macros and wires are its own"

# The spare groups (flow/spares.tcl) are placed after synthesis, so the netlist that the structure check
# reads holds none of them, and an allow entry for their tied inputs and open outputs would match nothing.
# scripts/spare_report.py holds them to their mix and ties instead (make grade_layout_checks).

# Goals from the plan: hold of at least 6 ps at FF at every end in both modes, since hold inside the block
# reads 4 to 6 ps worse in flat chip timing; a setup guard of 10 ps at SS; and the static drop of the
# 800 MHz block (1.55%), which the denser straps over the line buffers aim at
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "ir_drop_pct"
max = 1.55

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
