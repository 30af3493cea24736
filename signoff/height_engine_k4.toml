include = "signoff/height_engine_k4.limits.toml"
# release 3.0: the four-candidate derivative with release 2.1's function, from its patched copy
design = "$build/k4/design.json"

# the build folder, so a run can judge another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/k4/build/synth/height_engine.v"
def = "$build/k4/build/finish/height_engine.def"
gds = "$build/k4/build/finish/height_engine.gds"

# functional mode: both clocks at their own periods, scan_en held low
[[mode]]
name = "func"
sdc = ["$build/k4/tree/constraints/func.sdc"]

# scan shift: both clocks at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["$build/k4/tree/constraints/shift.sdc"]

# the derivative's abstract and timing models, committed beside the releases' and built again by make k4_views
[[rebuilt]]
committed = "views/k4/height_engine.lef"
built = "$build/k4/build/views/height_engine.lef"

[[rebuilt]]
committed = "views/k4/height_engine_*.lib"
built = "$build/k4/build/views/height_engine_*.lib"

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

# The spare groups (flow/spares.tcl) are placed after synthesis, so the netlist that the structure check
# reads holds none of them, and an allow entry for their tied inputs and open outputs would match nothing.
# scripts/spare_report.py holds them to their mix, ties and distances instead (make k4_layout_checks).

# Goals set before the layout: the setup guard of 10 ps at SS; hold of at least 6 ps at FF at every end in
# both modes, since hold inside the block reads 4 to 6 ps worse in flat chip timing; the static drop of the
# K = 5 block (1.55%); and release 1.2's standard-cell power at TT.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "ir_drop_pct"
max = 1.55

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.646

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

# planted faults on the logic that depends on K, where mutants may not land: eviction, the backpointer field,
# slot select and the path-cost sequence; each must fail the bench
[[fault]]
patch = "tests/cases/fault_k4_topk_fifth.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_k4_pointer_field.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_k4_backtrack_last_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_k4_predecessor_last.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_k4_sequence_short.patch"
fails = "bench"
