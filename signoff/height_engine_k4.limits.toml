kind = "block"
kit = "asap7"
# ceiling: twice the planned 50,000 standard-cell instances of the four-candidate block
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.5
macro_mw.fakeregfile_64x64 = 1.5

# pixel clock and ring clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.040]

# scan shift drives both clocks at 100 MHz
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# pixel bus from the abutting sensor receiver
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

# output stream and its ready, to the 3D point processor
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# clock ports
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

# every other port and mode, scan included
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_profile_cycles"
max = 65536

[[goal]]
figure = "bench_latency_cycles"
max = 3300

# outline of the four-candidate derivative: seven macros and its own synthesized standard cells at 53%
# starting utilization, core height 1.2 times width, with room for synthesis to vary by about 8%
[[goal]]
figure = "die_area_um2"
max = 45700
