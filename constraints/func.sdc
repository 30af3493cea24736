# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

# scan shift is off in functional mode, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# loads
set_load 5 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_load 10 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# pixel input
set_input_delay {*}$pixel_clock -max 500 [get_ports pix_*]
set_input_delay {*}$pixel_clock -min 0 [get_ports pix_*]

# output stream
set_input_delay {*}$pixel_clock -max 625 [get_ports m_axis_tready]
set_input_delay {*}$pixel_clock -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$pixel_clock -max 625 $stream_outputs
set_output_delay {*}$pixel_clock -min 0 $stream_outputs

# register ring
set_input_delay {*}$ring_clock -max 9000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 9000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# resets
set_input_delay {*}$pixel_clock -max 375 [get_ports rst_n]
set_input_delay {*}$pixel_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max 6000 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]

# scan, where chain 15 holds the ring domain
set pixel_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set pixel_scan_inputs [get_ports [concat scan_en [lmap chain $pixel_chains { format {scan_in[%d]} $chain }]]]
set pixel_scan_outputs [get_ports [lmap chain $pixel_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$pixel_clock -max 375 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max 375 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0 $pixel_scan_outputs
set_input_delay {*}$ring_clock -max 6000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 6000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]
