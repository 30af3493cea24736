source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file scan_stitch odb]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

pad_wide_cells
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_design_area
write_db [stage_file place odb]
write_def [stage_file place def]
