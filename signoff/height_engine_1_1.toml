include = "signoff/height_engine.limits.toml"
# the patched copy's description, written by make from the copy's own with its paths seen from here
design = "$build/release_1_1/design.json"

# the build folder, so a run can judge another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/release_1_1/synth/height_engine.v"
def = "$build/release_1_1/finish/height_engine.def"
gds = "$build/release_1_1/finish/height_engine.gds"

# functional mode: both clocks at their own periods, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift: both clocks at 100 MHz, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.1's abstract and timing models, committed beside release 1.0's and built again by make eco_views
[[rebuilt]]
committed = "views/release_1_1/height_engine.lef"
built = "$build/release_1_1/views/height_engine.lef"

[[rebuilt]]
committed = "views/release_1_1/height_engine_*.lib"
built = "$build/release_1_1/views/height_engine_*.lib"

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
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched by location after the first global placement; the ECO's new flip-flops are scan flip-flops stitched into the nearest chain"

# Release 1.0's routed database is the start. Only the ECO's own cells may be new, and no cell of the
# release may move.
[frozen]
start = "$build/finish/height_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["stream.queue_conflict*", "_39899_"]
reason = "the four new queue_conflict flip-flops are new sinks of the clk tree, hung on existing leaf nets; _39899_ is the AND gate that fed m_axis_tdata[55] its constant 0 in release 1.0, left without a load by the new cone and swept"

# Goals from the planned cone, before layout: 113 gates and 4 flip-flops, and 235 nets to route (the cone's
# own nets and the release's nets that gain or lose a pin), with 10% for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 117

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 260

# planted faults on the fusion-conflict flag, which no mutant draw reached; each must fail the bench
[[fault]]
patch = "tests/cases/fault_eco_boundary.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_eco_confidence.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_eco_tolerance_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_eco_flag_held.patch"
fails = "bench"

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
