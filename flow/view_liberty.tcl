source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }]
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(VIEWS_SDC)
source $platform_dir/setRC.tcl

# parasitics of the corner, or the placement estimate before routing
set views_dir $::env(VIEWS_DIR)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_spef $views_dir/${top_module}_$corner.spef
} else {
  puts "view_liberty: no routing, timing from the placement estimate"
  estimate_parasitics -placement
}

report_clock_properties
write_timing_model -library_name ${top_module}_$corner $views_dir/${top_module}_$corner.lib
