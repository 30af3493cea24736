source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file route_global odb]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

set reports [file dirname [stage_file route_detail odb]]

# Wires stay on the tracks of the grid, which leaves every fourth M6 and M7 track empty.
lassign $signal_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/drc.rpt -verbose 1

write_db [stage_file route_detail odb]
write_def [stage_file route_detail def]
