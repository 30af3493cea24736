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

# A path under the setup guard gives back its end flip-flop's swap, else its start flip-flop's, since a
# flip-flop's swap costs most (26 ps more setup time at SS), and only then its gates' swaps.
proc instance_of {pin_name} {
  set name [plain_name $pin_name]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc undo_swap {name} {
  global swapped
  if {![dict exists $swapped $name]} {
    return 0
  }
  lassign [dict get $swapped $name] inst master
  $inst swapMaster $master
  dict unset swapped $name
  return 1
}

proc give_back_setup {path_ends} {
  set count 0
  foreach path_end $path_ends {
    set end [instance_of [get_full_name [get_property $path_end endpoint]]]
    set start [instance_of [get_full_name [get_property $path_end startpoint]]]
    if {[undo_swap $end] || [undo_swap $start]} {
      incr count
      continue
    }
    foreach name [path_instances $path_end] {
      incr count [undo_swap $name]
    }
  }
  return $count
}

# A hold miss gives back only its end flip-flop's swap, whose hold time grew. Slower gates only help hold, so
# a miss that the swaps did not cause is left to the repair on extracted wires.
proc give_back_hold {path_ends} {
  set count 0
  foreach path_end $path_ends {
    incr count [undo_swap [instance_of [get_full_name [get_property $path_end endpoint]]]]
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
  unset_case_analysis [get_ports scan_en]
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
  set_case_analysis 0 [get_ports scan_en]
  return [lsort -unique $drivers]
}

proc give_back_drivers {names} {
  set count 0
  foreach name $names {
    incr count [undo_swap $name]
  }
  return $count
}

proc settle {when} {
  for {set round 1} {$round <= 40} {incr round} {
    set setup [setup_misses]
    set hold [hold_misses]
    set limits [limit_misses]
    set count [expr {[give_back_setup $setup] + [give_back_hold $hold]}]
    if {$limits ne {0 0}} {
      incr count [give_back_drivers [limit_drivers]]
    }
    if {$count == 0} {
      break
    }
    puts "power: $when round $round: [llength $setup] setup and [llength $hold] hold ends under their margins,\
      [join $limits { slew and }] capacitance misses, $count swaps given back"
  }
  if {$count} {
    error "power: $when: no settled state after 40 rounds"
  }
  if {[llength $setup]} {
    foreach path_end $setup {
      puts "power:   [get_full_name [get_property $path_end endpoint]] [format %.2f [get_property $path_end slack]] ps"
    }
    error "power: $when: setup misses that no swap reaches"
  }
  # a miss on a net whose driver kept its threshold, as on scan_en's tree, is left to the repair
  if {$limits ne {0 0}} {
    puts "power: $when: [join $limits { slew and }] capacitance misses that no swap reaches, left to the repair"
  }
  puts "power: $when: settled after [expr {$round - 1}] rounds, [llength $hold] hold ends left to the repair"
  foreach path_end $hold {
    puts "power:   hold [get_full_name [get_property $path_end endpoint]] [format %.2f [get_property $path_end slack]] ps"
  }
}

set memory_pin_names [dict create]
foreach pin $memory_pins {
  dict set memory_pin_names [plain_name [$pin getName /]] $pin
}
settle "swaps"
puts "power: [dict size $swapped] swaps kept"
print_corner_slacks "after the swaps"

# The clock network's cells change threshold in place, so the tree keeps its cells, places and wires. Its
# insertion grows, and what that does to skew, hold and the ports is timed like any swap.
set clock_swaps 0
dict for {name inst} $clock_insts {
  set master [$inst getMaster]
  if {[cell_flavour [$master getName]] ni {L SL}} {
    continue
  }
  set twin [$db findMaster [regsub {_(L|SL)$} [$master getName] _R]]
  if {$twin ne "NULL"} {
    dict set swapped [plain_name $name] [list $inst $master]
    $inst swapMaster $twin
    incr clock_swaps
  }
}
puts "power: $clock_swaps clock network cells swapped to RVT"
settle "clock network"
puts "power: [dict size $swapped] swaps kept"
print_corner_slacks "after the clock network's swaps"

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
set touched_nets [dict create]

# The clock tree's leaf buffers are downsized in place. Each keeps its origin, orientation and nets, and
# its input and output nets are routed again, since the smaller cell's pins lie elsewhere.
set resized_leaves 0
dict for {name inst} $clock_insts {
  if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_R"} {
    continue
  }
  $inst swapMaster [$db findMaster $clock_leaf_buffer]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      dict set touched_nets [$net getName] $net
    }
  }
  incr resized_leaves
}
puts "power: $resized_leaves clock leaf buffers downsized to $clock_leaf_buffer"
settle "leaf buffers"
print_corner_slacks "after the leaf buffers"

set hold_masters [lmap name $memory_hold_cells { $db findMaster $name }]
set new_insts {}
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
