source flow/settings.tcl
set_thread_count $thread_count

# Timing of the change on extracted wires at the slow and fast corners. Ends that miss the ECO stage's hold
# target get a spare hold cell, or a spare buffer, of the group nearest them, written as edits for the next
# round of the layout; the round after that must leave none.
set routed_db $::env(ECO_ROUTED_DB)
set output_dir $::env(ECO_OUTPUT)
set used_file $::env(ECO_USED)
set repair_file $::env(ECO_REPAIR_EDITS)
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
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $output_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/routed.spef
}

set slacks [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -max -scene fast]]
lassign $slacks setup_slow hold_slow hold_fast setup_fast
puts [format "eco: setup SS %.2f ps, FF %.2f ps; hold SS %.2f ps, FF %.2f ps; %d slew and %d capacitance misses" \
  $setup_slow $setup_fast $hold_slow $hold_fast [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# the change's own paths and the paths from the ready input
set used {}
set stream [open $used_file]
foreach name [split [read $stream] \n] {
  if {$name ne ""} {
    lappend used $name
  }
}
close $stream
set used_cells [get_cells $used]
set outputs [get_pins -of_objects $used_cells -filter "direction==output"]
foreach {corner check name} {slow max setup_slow fast min hold_fast slow min hold_slow} {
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
set repairs {}
set late_ends [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin_eco \
  -group_path_count 100 -endpoint_path_count 1]
set number 0
foreach path $late_ends {
  set pin [get_property $path endpoint]
  set pin_name [get_full_name $pin]
  set slack [get_property $path slack]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: hold end $pin_name is not a cell pin"
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best {}
  foreach entry $free {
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
