source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file scan_swap odb]
set_routing_layers -signal [join $signal_layers -]

# first placement, only to give the scan chains their order
pad_wide_cells
global_placement -density $place_density

write_db [stage_file global_place_first odb]
write_def [stage_file global_place_first def]
