# Release 1.2 on release 1.1's routed database: threshold swaps by slack, and hold cells at the memory
# inputs.
source flow/settings.tcl
source [file dirname [info script]]/power_common.tcl
set_thread_count $thread_count

set start_db $::env(POWER_START_DB)
set output_dir $::env(POWER_OUTPUT)
set prefix $::env(POWER_PREFIX)
file mkdir $output_dir

load_three_corners $start_db
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
apply_dont_use
allow_hold_cells
pad_wide_cells
extract_all $output_dir/start.spef

set db [ord::get_db]
set block [ord::get_db_block]

# the release as loaded
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [list [$wire getLength] [$wire length]]
  }
}
print_corner_slacks "release 1.1"
set memory_pins [memory_input_pins]
set hold_before [dict create]
foreach corner {slow typical fast} {
  dict set hold_before $corner [end_slacks min $corner]
}

# threshold swaps
set clock_insts [clock_network_insts]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set flavour [cell_flavour $master]
  if {$flavour ni {L SL} || [is_physical_only $master] || [$inst isBlock]
      || [dict exists $clock_insts [$inst getName]]} {
    continue
  }
  set twin [$db findMaster [regsub {_(L|SL)$} $master _R]]
  if {$twin eq "NULL"} {
    continue
  }
  lassign [pin_slacks $inst] setup hold
  if {$setup >= $setup_guard} {
    lappend candidates [list $inst $twin $setup]
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts "power: [llength $candidates] LVT and SLVT cells off the clock network at or above the $setup_guard ps guard"

set swapped [dict create]
foreach entry $candidates {
  lassign $entry inst twin
  dict set swapped [plain_name [$inst getName]] [list $inst [$inst getMaster]]
  $inst swapMaster $twin
}
puts "power: [dict size $swapped] cells swapped to RVT"

# Paths under a margin give back their swaps, and what is left is timed again, until none is left.
proc give_back {path_ends} {
  global swapped
  set count 0
  foreach path_end $path_ends {
    foreach name [path_instances $path_end] {
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] inst master
        $inst swapMaster $master
        dict unset swapped $name
        incr count
      }
    }
  }
  return $count
}

proc hold_misses {} {
  global hold_before hold_margin_eco memory_pin_names
  set misses {}
  foreach corner {slow typical fast} {
    foreach path_end [sta::find_timing_paths -path_delay min -slack_max $hold_margin_eco -group_path_count 100000 \
                        -endpoint_path_count 1 -scenes $corner] {
      set end [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $memory_pin_names $end]} {
        continue
      }
      set before [dict get $hold_before $corner]
      if {[dict exists $before $end] && [dict get $before $end] < $hold_margin_eco
          && [get_property $path_end slack] >= [dict get $before $end]} {
        continue
      }
      lappend misses $path_end
    }
  }
  return $misses
}

proc setup_misses {} {
  global setup_guard
  set misses {}
  foreach corner {slow typical fast} {
    lappend misses {*}[sta::find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 100000 \
                         -endpoint_path_count 1 -scenes $corner]
  }
  return $misses
}

# drivers of the pins that break a slew or capacitance limit
proc limit_drivers {} {
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    with_output_to_variable text {report_check_types $check -violators}
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set full [plain_name [get_full_name $driver]]
        lappend drivers [string range $full 0 [expr {[string last / $full] - 1}]]
      }
    }
  }
  return [lsort -unique $drivers]
}

proc give_back_drivers {names} {
  global swapped
  set count 0
  foreach name $names {
    if {[dict exists $swapped $name]} {
      lassign [dict get $swapped $name] inst master
      $inst swapMaster $master
      dict unset swapped $name
      incr count
    }
  }
  return $count
}

proc settle {when} {
  for {set round 1} {$round <= 20} {incr round} {
    set setup [setup_misses]
    set hold [hold_misses]
    set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    if {![llength $setup] && ![llength $hold] && $limits eq {0 0}} {
      puts "power: $when: settled after [expr {$round - 1}] rounds"
      return
    }
    set count [give_back [concat $setup $hold]]
    if {$limits ne {0 0}} {
      incr count [give_back_drivers [limit_drivers]]
    }
    puts "power: $when round $round: [llength $setup] setup and [llength $hold] hold ends under their margins,\
      [join $limits { slew and }] capacitance misses, $count swaps given back"
    if {$count == 0} {
      foreach path_end [concat $setup $hold] {
        puts "power:   [get_full_name [get_property $path_end endpoint]] [format %.2f [get_property $path_end slack]] ps"
      }
      error "power: ends under their margins that no swap reaches"
    }
  }
  error "power: $when: no settled state after 20 rounds"
}

set memory_pin_names [dict create]
foreach pin $memory_pins {
  dict set memory_pin_names [plain_name [$pin getName /]] $pin
}
settle "swaps"
puts "power: [dict size $swapped] swaps kept"
print_corner_slacks "after the swaps"

# hold cells at the memory inputs
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "power: [llength $fillers] fillers taken out"
global_route -start_incremental

set hold_masters [lmap name $memory_hold_cells { $db findMaster $name }]
set new_insts {}
set touched_nets [dict create]
set serial 0
foreach pin $memory_pins {
  set name [plain_name [$pin getName /]]
  set slack [memory_pin_hold $name]
  if {$slack >= $memory_hold_target} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set inserted 0
  while {$slack < $memory_hold_target} {
    if {$inserted >= 4} {
      error "power: $name still misses its hold target after four cells ([format %.2f $slack] ps)"
    }
    set net [$pin getNet]
    incr serial
    set buffer [insert_buffer -buffer_cell [[lindex $hold_masters 0] getName] -load_pins [get_pins $name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${prefix}_hold_$serial \
      -net_name ${prefix}_hold_net_$serial]
    set inst [$block findInst [get_full_name $buffer]]
    lappend new_insts $inst
    incr inserted
    dict set touched_nets [$net getName] $net
    dict set touched_nets [[$pin getNet] getName] [$pin getNet]
    # the smallest cell that reaches the target, else the largest and one more
    foreach master $hold_masters {
      $inst swapMaster $master
      set slack [memory_pin_hold $name]
      if {$slack >= $memory_hold_target} {
        break
      }
    }
  }
  puts [format "power: %s %.2f ps after %d hold cells" $name $slack $inserted]
}
puts "power: [llength $new_insts] hold cells at the memory inputs"
settle "hold cells"
print_corner_slacks "after the hold cells"

# Every cell of the release is held while the new cells are legalized into free sites.
set new_names [lmap inst $new_insts { $inst getName }]
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_names [$inst getName]] < 0} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
set start_places [lmap inst $new_insts { $inst getLocation }]
detailed_placement
set farthest 0.0
foreach inst $new_insts start $start_places {
  lassign $start x y
  lassign [$inst getLocation] new_x new_y
  set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / 1000.0)}]
}
puts [format "power: %d new cells legalized, the farthest %.2f um from its start place" [llength $new_insts] $farthest]
foreach pair $held {
  lassign $pair inst status
  $inst setPlacementStatus $status
}
global_connect

foreach name [dict keys $touched_nets] {
  set wire [[dict get $touched_nets $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "power: [dict size $touched_nets] nets to route"

set trunk_nets [clock_trunk_nets]
puts "power: [llength $trunk_nets] trunk nets"
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
global_route -end_incremental
write_db $output_dir/placed.odb

lassign $signal_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $output_dir/drc.rpt -verbose 1

# fillers back where no new cell stands, then the gaps filled anew
set kept_fillers 0
foreach entry $fillers {
  lassign $entry name master x y orient
  set filler [odb::dbInst_create $block [$db findMaster $master] $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  set box [$filler getBBox]
  set overlaps 0
  foreach inst $new_insts {
    set other [$inst getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax]
        && [$other yMin] < [$box yMax]} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    odb::dbInst_destroy $filler
  } else {
    $filler setPlacementStatus PLACED
    incr kept_fillers
  }
}
puts "power: [expr {[llength $fillers] - $kept_fillers}] fillers gave way to new cells"
filler_placement -prefix ${prefix}_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

report_changes $masters_before $places_before $wires_before
check_placement -verbose
write_db $output_dir/routed.odb
