source flow/settings.tcl
set_thread_count $thread_count

set routed_db $::env(ECO_ROUTED_DB)
set output_dir $::env(ECO_OUTPUT)
set prefix $::env(ECO_PREFIX)
file mkdir $output_dir

define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $routed_db
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
apply_dont_use
allow_hold_cells
pad_wide_cells
set rules $platform_dir/rcx_patterns.rules

proc extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc print_slacks {when} {
  set slacks [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] \
    [sta::worst_slack -min -scene fast]]
  set misses [limit_misses]
  puts [format "eco: %s: setup SS %.2f ps, hold SS %.2f ps, hold FF %.2f ps; %d slew and %d capacitance misses" \
    $when {*}$slacks {*}$misses]
  return [concat $slacks $misses]
}

# The database is written before extraction, which drops the router's patches.
set output_db $output_dir/height_engine.odb
set output_def $output_dir/height_engine.def
write_db $output_db
write_def $output_def

extract $rules $output_dir/routed.spef
lassign [print_slacks "routed ECO database"] setup hold_slow hold_fast slews capacitances

# repair, to the margins of the release's ECO stage
if {$setup < $setup_margin_eco || $hold_slow < $hold_margin_eco || $hold_fast < $hold_margin_eco
    || $slews > 0 || $capacitances > 0} {
  if {![info exists ::env(ECO_REPAIR)]} {
    error "eco: ECO_REPAIR names no repair script"
  }
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  source $::env(ECO_REPAIR)
  eco_repair $rules $setup_margin_eco $hold_margin_eco
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: repair added $added cells and resized $resized"
  filler_placement -prefix ${prefix}_REPAIR_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  write_db $output_db
  write_def $output_def
  extract $rules $output_dir/repaired.spef
  print_slacks "after repair"
} else {
  puts "eco: nothing to repair (setup margin $setup_margin_eco ps, hold margin $hold_margin_eco ps)"
}

# final checks
check_placement -verbose
drt::check_drc -output_file $output_dir/drc.rpt
set report [open $output_dir/drc.rpt]
set markers [llength [lsearch -all -regexp [split [read $report] \n] {^\s*violation type}]]
close $report
puts "eco: $markers router markers"
report_design_area

# the new logic's paths
set new_cells [get_cells "${prefix}_* stream.queue_conflict*"]
set new_outputs [get_pins -of_objects $new_cells -filter "direction==output"]
report_checks -path_delay max -scenes slow -through $new_outputs -format full_clock_expanded \
  > $output_dir/new_paths_setup_slow.rpt
report_checks -path_delay min -scenes fast -through $new_outputs -format full_clock_expanded \
  > $output_dir/new_paths_hold_fast.rpt
report_checks -path_delay max -scenes slow -through $new_outputs -group_path_count 20 -format end \
  > $output_dir/new_endpoints_setup_slow.rpt
report_checks -path_delay min -scenes fast -through $new_outputs -group_path_count 20 -format end \
  > $output_dir/new_endpoints_hold_fast.rpt
foreach corner {slow fast} {
  foreach check {max min} {
    puts [format "eco: %s %s worst slack %.2f ps" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
      [sta::worst_slack -$check -scene $corner]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $output_dir/worst_paths_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $output_dir/worst_hold_paths_fast.rpt
