include = "signoff/height_engine_k4.limits.toml"
# release 3.1: the four-candidate derivative with the list-full flag, from its patched copy
design = "$build/release_3_1/design.json"

# the build folder, so a run can judge another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/release_3_1/build/synth/height_engine.v"
def = "$build/release_3_1/finish/height_engine.def"
gds = "$build/release_3_1/finish/height_engine.gds"

# functional mode: both clocks at their own periods, scan_en held low
[[mode]]
name = "func"
sdc = ["$build/release_3_1/tree/constraints/func.sdc"]

# scan shift: both clocks at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["$build/release_3_1/tree/constraints/shift.sdc"]

# release 3.1's abstract and timing models, committed beside the derivative's and built again by make r31_views
[[rebuilt]]
committed = "views/release_3_1/height_engine.lef"
built = "$build/release_3_1/views/height_engine.lef"

[[rebuilt]]
committed = "views/release_3_1/height_engine_*.lib"
built = "$build/release_3_1/views/height_engine_*.lib"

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

# A metal-only change: release 3.0's routed layout is the start, and its cells, places, fill, clock tree,
# pins and outline stay, with the power grid above the signal layers.
[frozen]
start = "$build/k4/build/finish/height_engine.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 3.1 is made in metal only on release 3.0's spare cells: the spare gates and flip-flops that it uses are the same cells in the same places, already placed, powered and clocked, and only their connections and the wires of the nets that gain or lose a pin change, on M1 to M7"

# Goals from the plan, set before the change was routed and never widened: no cell added, removed, moved or
# resized; the 67 nets that the plan named then (the change's new nets, release 3.0's nets that gain or lose
# a pin, and the old D net of bit 54, left without a load), with 10%; the 10 ps setup guard at SS; hold of 6 ps at FF in both
# modes; the derivative's static drop and standard-cell power at TT.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 73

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

# release 3.0's surviving mutants and its missed tie, now shown by the bench; the fourth mutant, sorted_strength[79]
# held at 0, is not planted, since no input sets that bit (specification, Releases)
[[fault]]
patch = "tests/cases/fault_3_1_sorter_count.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_ring_commit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_stage4_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_topk_last_tie.patch"
fails = "bench"

# planted faults on the list-full flag's registers and taps, where the ports can show them
[[fault]]
patch = "tests/cases/fault_3_1_full0_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_full0_window.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_slot_tap0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_slot_tap1.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_full_or.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_history_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_stage1_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_queue_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_queue_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_beat_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_3_1_beat_bit.patch"
fails = "bench"
