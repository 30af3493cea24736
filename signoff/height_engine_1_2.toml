include = "signoff/height_engine.limits.toml"
# the function is release 1.1's, so its patched copy's description serves
design = "$build/release_1_1/design.json"

# the build folder, so a run can judge another build: -D build=FOLDER
[vars]
build = "build"

# swaps and hold cells change no function: the ECO netlist is proved against release 1.1's synthesis
[files]
synth = "$build/release_1_1/synth/height_engine.v"
def = "$build/release_1_2/finish/height_engine.def"
gds = "$build/release_1_2/finish/height_engine.gds"

# functional mode: both clocks at their own periods, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift: both clocks at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.2's abstract and timing models, committed beside the others and built again by make power_views
[[rebuilt]]
committed = "views/release_1_2/height_engine.lef"
built = "$build/release_1_2/views/height_engine.lef"

[[rebuilt]]
committed = "views/release_1_2/height_engine_*.lib"
built = "$build/release_1_2/views/height_engine_*.lib"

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
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched by location after the first global placement; release 1.1's new flip-flops joined the nearest chain"

# Release 1.1's routed database is the start. Cells change threshold in place, and only hold cells are new.
[frozen]
start = "$build/release_1_1/finish/height_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["clkbuf_*", "memory_clock*", "backtrack.backtrack_gate.gate", "path_cost.cost_gate.gate", "ring.bank_gate.gate", "smoother.line_gate.gate", "stream.output_gate.gate"]
reason = "the clock network's 301 cells (288 tree buffers, 8 memory clock buffers and 5 clock gates) are swapped from LVT and SLVT to their RVT twins in place, and its 192 leaf buffers are downsized from BUFx12f to BUFx10: each keeps its origin, orientation, input net and sinks, and only the leaf buffers' own nets are routed again; insertion and skew at SS are held to their limits by make power_layout_checks"

# Goals: the standard-cell power of at least 5% below release 1.1's 17.607 mW, the setup guard at every
# corner, and, from the swap step before routing, the 20,772 swaps that the flow's timing keeps and the
# repair's few resizes,
# the hold cells at the memory inputs and the repair's (49 and 36 in R16, 86 and 6 in R31), and the nets
# that the layout routes with the repair's and the neighbours that the router moves (500 in R16, 504 in R31).
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.72

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.010

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "cells_resized"
max = 20800

[[goal]]
figure = "cells_added"
max = 95

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 550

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
