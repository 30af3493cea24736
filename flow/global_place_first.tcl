source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file scan_swap odb]
set_routing_layers -signal [join $signal_layers -]

# first placement, only to give the scan chains their order
pad_wide_cells
global_placement -density $place_density

# spare groups, where the settings plan them, so that the stitch puts their flip-flops on chains
if {$spare_pitch > 0} {
  source [file dirname [info script]]/spares.tcl
}

write_db [stage_file global_place_first odb]
write_def [stage_file global_place_first def]
