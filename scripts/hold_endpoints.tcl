# Hold endpoints of a routed database under a slack threshold, by kind of pin and by corner.
# Environment: STAGE_DB (a routed database), MODE (func or shift), THRESHOLD_PS (the slack under which an
# endpoint counts; 0 lists the misses of the constraints' own uncertainty), REPORT (output file).
# Prints one line for each class of pin with the endpoints that miss at SS only, at FF only and at both,
# and exits with an error when nothing could be timed.
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $thread_count

define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
set sdc [expr {$::env(MODE) eq "shift" ? $::env(SHIFT_SDC) : $func_sdc}]
read_sdc $sdc
puts "hold_endpoints: mode $::env(MODE) from $sdc, clk period [get_property [get_clocks clk] period] ps"
source $platform_dir/setRC.tcl
set spef [file rootname $::env(REPORT)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set threshold $::env(THRESHOLD_PS)

proc pin_class {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || $db_pin eq ""} {
    return "output port"
  }
  set name [get_full_name $pin]
  set inst [$db_pin getInst]
  if {[[$inst getMaster] isBlock]} {
    return "memory"
  }
  if {[regexp {/SI$} $name]} {
    return "scan-in"
  }
  return "functional"
}

set misses [dict create]
set timed 0
foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay min -scenes $corner -slack_max $threshold \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [$end pin]
    dict lappend misses [get_full_name $pin] $corner
    if {![dict exists $misses class,[get_full_name $pin]]} {
      dict set misses class,[get_full_name $pin] [pin_class $pin]
    }
  }
  set worst [sta::worst_slack -min -scene $corner]
  puts [format "hold_endpoints: %s worst hold slack %.2f ps" $corner $worst]
  incr timed
}

set table [dict create]
dict for {key value} $misses {
  if {[string match class,* $key]} {
    continue
  }
  set class [dict get $misses class,$key]
  set corners [lsort -unique $value]
  set where [expr {[llength $corners] == 2 ? "both" : ($corners eq "slow" ? "SS only" : "FF only")}]
  dict incr table "$class|$where"
}
set report [open $::env(REPORT) w]
set line [format "%-12s %8s %8s %8s %8s" class "SS only" "FF only" both total]
puts $line
puts $report "# hold endpoints under $threshold ps of slack, mode $::env(MODE), $::env(STAGE_DB)"
puts $report $line
foreach class {scan-in memory functional "output port"} {
  set counts {}
  set total 0
  foreach where {"SS only" "FF only" both} {
    set count [expr {[dict exists $table "$class|$where"] ? [dict get $table "$class|$where"] : 0}]
    lappend counts $count
    incr total $count
  }
  set line [format "%-12s %8d %8d %8d %8d" $class {*}$counts $total]
  puts $line
  puts $report $line
}
close $report
if {$timed != 2} {
  error "hold_endpoints: the corners were not both timed"
}
