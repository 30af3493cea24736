# functional constraints without port drivers
# The timing model would add a driver's delay to every arc of its port, and the clock port's driver to
# every arc of the block, so set_driving_cell is skipped while the functional constraints are read.
# scan_en is left free as well, so that the scan ports get their arcs like every other port; the top
# chooses the mode.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
rename set_case_analysis views_set_case_analysis
proc set_case_analysis {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
rename set_case_analysis {}
rename views_set_case_analysis set_case_analysis

# clocks
# The top applies its own uncertainty to both clocks, so the model carries none.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# on-chip variation
# The top derates the block's arcs like any other cell, so the model is written without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
