source flow/settings.tcl
set_thread_count $thread_count

# Timing of the change on extracted wires at the slow and fast corners, and the typical one if asked for.
# Ends that miss the ECO stage's hold target get a spare hold cell, or a spare buffer, of the group nearest
# them, written as edits for the next round of the layout; the round after that must leave none.
set routed_db $::env(ECO_ROUTED_DB)
set output_dir $::env(ECO_OUTPUT)
set used_file $::env(ECO_USED)
set repair_file $::env(ECO_REPAIR_EDITS)
set prefix $::env(ECO_PREFIX)
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "slow fast"}]
# memory inputs held to the settings' memory_hold_target rather than the common margin
set memory_target [expr {[info exists ::env(ECO_MEMORY_HOLD)] && $::env(ECO_MEMORY_HOLD)}]
# pins, each with the spare hold cell nearest it kept for it alone
set reserved_pins [expr {[info exists ::env(ECO_RESERVED_PINS)] ? $::env(ECO_RESERVED_PINS) : ""}]
# The hold ends of the release as this stage times them: an end that the change leaves no worse is not
# repaired, since the release was signed off with it and a hold cell on a port's path would change its arc.
set baseline_file [expr {[info exists ::env(ECO_HOLD_BASELINE)] ? $::env(ECO_HOLD_BASELINE) : ""}]
file mkdir $output_dir

define_corners {*}$corners
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner_libs {slow _SS_ typical _TT_ fast _FF_}
foreach lib [concat $slow_libs $macro_libs] {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _SS_ [dict get $corner_libs $corner]] $lib]
  }
}
read_db $routed_db
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $output_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $output_dir/routed.spef
}

set slacks [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -max -scene fast]]
lassign $slacks setup_slow hold_slow hold_fast setup_fast
puts [format "eco: setup SS %.2f ps, FF %.2f ps; hold SS %.2f ps, FF %.2f ps; %d slew and %d capacitance misses" \
  $setup_slow $setup_fast $hold_slow $hold_fast {*}[limit_misses]]
if {"typical" in $corners} {
  puts [format "eco: setup TT %.2f ps; hold TT %.2f ps" [sta::worst_slack -max -scene typical] \
    [sta::worst_slack -min -scene typical]]
}

# the memories' input pins, their worst hold at FF before any target is applied
set memory_pins {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend memory_pins [get_pins [string map {\\ {}} [$iterm getName]]]
      }
    }
  }
}
if {$memory_target} {
  set memory_paths [find_timing_paths -path_delay min -scenes fast -to $memory_pins -group_path_count 5 \
    -endpoint_path_count 1]
  foreach path $memory_paths {
    puts [format "eco: memory input hold at FF %.2f ps at %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach name $reserved_pins {
    set path [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]]
    puts [format "eco: memory input hold at FF %.2f ps at %s (its own spare hold cell kept)" \
      [get_property [lindex $path 0] slack] $name]
  }
  apply_memory_hold_target $hold_margin_eco
}

# the change's own paths and the paths from the ready input
set used {}
set stream [open $used_file]
foreach name [split [read $stream] \n] {
  if {$name ne ""} {
    lappend used $name
  }
}
close $stream
if {"typical" in $corners} {
  report_checks -path_delay max -scenes typical -group_path_count 10 -sort_by_slack -format end \
    > $output_dir/worst_ends_typical.rpt
}
set outputs {}
if {[llength $used]} {
  set outputs [get_pins -of_objects [get_cells $used] -filter "direction==output"]
}
foreach {corner check name} [expr {[llength $used] ? {slow max setup_slow fast min hold_fast slow min hold_slow} : {}}] {
  report_checks -path_delay $check -scenes $corner -through $outputs -format full_clock_expanded \
    > $output_dir/new_paths_$name.rpt
  report_checks -path_delay $check -scenes $corner -through $outputs -group_path_count 30 -format end \
    > $output_dir/new_ends_$name.rpt
  set paths [find_timing_paths -path_delay $check -scenes $corner -through $outputs]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts "eco: new paths $name worst slack [expr {$worst eq "none" ? $worst : [format %.2f $worst]}] ps"
}
report_checks -path_delay max -scenes slow -from [get_ports m_axis_tready] -group_path_count 20 -format end \
  > $output_dir/ready_ends_setup_slow.rpt
set ready [find_timing_paths -path_delay max -scenes slow -from [get_ports m_axis_tready]]
puts [format "eco: paths from m_axis_tready worst setup slack at SS %.2f ps" [get_property [lindex $ready 0] slack]]
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $output_dir/worst_paths_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $output_dir/worst_hold_paths_fast.rpt

# hold under the target: a spare hold cell in front of the end, from the nearest group with one free
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_\d+$} $name] && $name ni $used} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(HB1|BUF)} $master]} {
      lappend free [list $name [string match HB1* $master] {*}[$inst getLocation]]
    }
  }
}
set kept [dict create]
foreach name $reserved_pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [pin_center $iterm] x y
  set best {}
  foreach entry $free {
    lassign $entry spare is_hold fx fy
    set cost [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$is_hold && ($best eq "" || $cost < [lindex $best 1])} {
      set best [list $spare $cost $entry]
    }
  }
  if {$best eq ""} {
    error "eco: no spare hold cell is left to keep for $name"
  }
  dict set kept $name [lindex $best 2]
  set free [lsearch -all -inline -not -index 0 $free [lindex $best 0]]
  puts [format "eco: spare %s kept for %s, %.1f um away" [lindex $best 0] $name [expr {[lindex $best 1] / 1000.0}]]
}

set baseline [dict create]
if {$baseline_file ne ""} {
  set stream [open $baseline_file]
  foreach line [lrange [split [read $stream] \n] 1 end] {
    if {$line ne ""} {
      dict set baseline {*}[split $line \t]
    }
  }
  close $stream
}

set repairs {}
set late_ends [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin_eco \
  -group_path_count 100 -endpoint_path_count 1]
set ends_file [open $output_dir/hold_ends.tsv w]
puts $ends_file "pin\thold_slack_ps"
foreach path $late_ends {
  puts $ends_file [format "%s\t%.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $ends_file
set number 0
foreach path $late_ends {
  set pin [get_property $path endpoint]
  set pin_name [get_full_name $pin]
  set slack [get_property $path slack]
  if {[dict exists $baseline $pin_name] && $slack >= [dict get $baseline $pin_name] - 0.01} {
    puts [format "eco: hold %.2f ps at %s, %.2f ps in the release: left as it was signed off" $slack $pin_name \
      [dict get $baseline $pin_name]]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: hold end $pin_name is not a cell pin"
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[$inst isBlock]} {
    lassign [pin_center $iterm] x y
  }
  set best {}
  set candidates $free
  if {[dict exists $kept $pin_name]} {
    set candidates [list [dict get $kept $pin_name]]
  }
  foreach entry $candidates {
    lassign $entry name is_hold fx fy
    set cost [expr {abs($fx - $x) + abs($fy - $y) + ($is_hold ? 0 : 5000)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $name $cost]
    }
  }
  if {$best eq ""} {
    error "eco: no spare hold cell or buffer is left for $pin_name"
  }
  set spare [lindex $best 0]
  set free [lsearch -all -inline -not -index 0 $free $spare]
  dict unset kept $pin_name
  incr number
  set net [[$iterm getNet] getName]
  set new_net ${prefix}_hold_$number
  regexp {^spare_(\d+)_} $spare -> group
  lappend repairs "eco_connect {$spare} {A} {$net}" "eco_connect {$spare} {Y} {$new_net}" \
    "eco_connect {[$inst getName]} {[[$iterm getMTerm] getName]} {$new_net}" \
    "eco_route {$net}" "eco_route {$new_net}" "eco_route {spare_${group}_low}"
  puts [format "eco: hold %.2f ps at %s: spare %s in front of it, %.1f um away" $slack $pin_name \
    $spare [expr {[lindex $best 1] / 1000.0}]]
}
set stream [open $repair_file w]
puts $stream [join $repairs \n]
close $stream
puts "eco: [expr {[llength $repairs] / 6}] hold repairs written to $repair_file"

# final checks
check_placement -verbose
drt::check_drc -output_file $output_dir/drc.rpt
set report [open $output_dir/drc.rpt]
set markers [llength [lsearch -all -regexp [split [read $report] \n] {^\s*violation type}]]
close $report
puts "eco: $markers router markers"
if {$markers} {
  error "eco: the router's check found $markers markers"
}
write_db $output_dir/height_engine.odb
write_def $output_dir/height_engine.def
