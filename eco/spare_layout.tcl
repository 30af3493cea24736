source flow/settings.tcl
set_thread_count $thread_count

# A metal-only change on the release's spare cells: the planned connections are made on the routed
# database, and only the nets that gain or lose a pin are routed again. Every other net is held as it is
# routed: in a scratch copy its wires become special wires, which the router takes as fixed, and the
# changed nets' new wiring is then spliced into the edited DEF (eco/splice_def.py).
set start_db $::env(ECO_START_DB)
set edits_files $::env(ECO_EDITS)
set output_dir $::env(ECO_OUTPUT)
file mkdir $output_dir

read_libraries
read_db $start_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# timing estimate from placement, of the release and then of the mapped netlist before any routing
proc ready_estimate {when} {
  estimate_parasitics -placement
  set paths [find_timing_paths -path_delay max -from [get_ports m_axis_tready]]
  set slack [get_property [lindex $paths 0] slack]
  puts [format "eco: estimate from placement, %s: paths from m_axis_tready %.2f ps at SS" $when $slack]
  return $slack
}
set ready_before [ready_estimate "release"]

# the release as loaded
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set planned_nets {}
set used_cells [dict create]
set touched_nets [dict create]
set new_nets {}
set removed_nets {}
set protected {}

proc unprotect {object} {
  global protected
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend protected $object
  }
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_connect {inst_name pin net_name} {
  global block touched_nets new_nets used_cells
  set inst [find_inst $inst_name]
  dict set used_cells [$inst getName] 1
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  unprotect $inst
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    unprotect $old
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend new_nets $net_name
  }
  unprotect $net
  $iterm connect $net
  dict set touched_nets $net_name 1
}

proc eco_open {inst_name pin} {
  global block touched_nets removed_nets
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "eco: $inst_name/$pin is open already"
  }
  unprotect $old
  dict set touched_nets [$old getName] 1
  $iterm disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    lappend removed_nets [$old getName]
    dict unset touched_nets [$old getName]
    odb::dbNet_destroy $old
  }
}

proc eco_route {net_name} {
  global planned_nets
  lappend planned_nets $net_name
}

foreach edits_file $edits_files {
  source $edits_file
}
foreach object $protected {
  if {[$object getObjectType] ne "dbNet" || [$block findNet [$object getName]] ne "NULL"} {
    $object setDoNotTouch 1
  }
}

set ready_after [ready_estimate "mapped netlist"]
set new_cells [get_cells [lsort [dict keys $used_cells]]]
set new_outputs [get_pins -of_objects $new_cells -filter "direction==output"]
set new_paths [find_timing_paths -path_delay max -through $new_outputs]
set new_slack [get_property [lindex $new_paths 0] slack]
puts [format "eco: estimate from placement, mapped netlist: paths through the change %.2f ps at SS to %s" $new_slack \
  [get_full_name [get_property [lindex $new_paths 0] endpoint]]]
report_checks -path_delay max -through $new_outputs -format full_clock_expanded > $output_dir/estimate_new_path.rpt
report_checks -path_delay max -from [get_ports m_axis_tready] -group_path_count 10 -format end \
  > $output_dir/estimate_ready_ends.rpt
set guard $setup_margin_eco
if {[info exists ::env(ECO_SETUP_GUARD)]} {
  set guard $::env(ECO_SETUP_GUARD)
}
puts [format "eco: estimate: the change costs the ready paths %.2f ps; guard %.1f ps" [expr {$ready_before - $ready_after}] $guard]
if {$new_slack < $guard || $ready_after < $guard} {
  error "eco: the estimate misses the ${guard} ps guard before routing"
}

# the nets that the plan names are the nets that the edits touched
set touched [lsort [dict keys $touched_nets]]
set planned {}
foreach name [lsort -unique $planned_nets] {
  if {$name ni $removed_nets} {
    lappend planned $name
  }
}
if {$touched ne $planned} {
  error "eco: the edits touched [llength $touched] nets and the plan names [llength $planned]: $touched against $planned"
}
puts "eco: [llength $touched] nets to route, [llength $new_nets] of them new; [llength $removed_nets] nets removed"

# nothing but connections may change
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]
      || [dict get $places_before $name] ne [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr changed_cells
  }
}
if {$changed_cells || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $masters_before]} {
  error "eco: $changed_cells cells were added, moved or resized"
}
puts "eco: cells added 0, removed 0, moved 0, resized 0 ([dict size $masters_before] cells)"

# the edited database, whose changed nets have lost their wires
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $output_dir/edited.odb
write_def $output_dir/edited.def
set sink [open $output_dir/changed_nets.txt w]
puts $sink [join $touched \n]
close $sink
set sink [open $output_dir/used_cells.txt w]
puts $sink [join [lsort [dict keys $used_cells]] \n]
close $sink

# scratch copy: every other routed net becomes special, its wires special wires
set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires, $held_shapes shapes"

# With ECO_CLOCK_HALO tracks, the tracks beside every clock wire are blocked for the changed nets, so that
# no new wire runs next to a clock wire and the clock nets keep the release's coupling. With ECO_CLOCK_CROSS
# tracks as well, the signal layers just above and below a clock wire, from ECO_CLOCK_CROSS_FROM up, are
# blocked over its footprint, widened by that many of their own tracks, so that no new wire crosses a clock
# wire on a neighbouring layer there either; the layers below ECO_CLOCK_CROSS_FROM stay open for pin access.
# M2 stubs of 1 um or less are left open, since they reach cell pins that the changed nets may share.
set clock_halo [expr {[info exists ::env(ECO_CLOCK_HALO)] ? $::env(ECO_CLOCK_HALO) : 0}]
set clock_cross [expr {[info exists ::env(ECO_CLOCK_CROSS)] ? $::env(ECO_CLOCK_CROSS) : -1}]
if {$clock_halo > 0} {
  set crossed 0
  set blocked 0
  set stub [expr {[$block getDbUnitsPerMicron]}]
  set tech [ord::get_db_tech]
  lassign [lmap name $signal_layers { [$tech findLayer $name] getRoutingLevel }] lowest highest
  set cross_lowest $lowest
  if {[info exists ::env(ECO_CLOCK_CROSS_FROM)]} {
    set cross_lowest [[$tech findLayer $::env(ECO_CLOCK_CROSS_FROM)] getRoutingLevel]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        set name [$layer getName]
        set level [$layer getRoutingLevel]
        if {$level < $lowest || $level > $highest} {
          continue
        }
        set dx [expr {[$box xMax] - [$box xMin]}]
        set dy [expr {[$box yMax] - [$box yMin]}]
        if {$name eq [lindex $signal_layers 0] && max($dx, $dy) <= $stub} {
          continue
        }
        set gap [expr {$clock_halo * [$layer getPitch]}]
        if {$dx >= $dy} {
          odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $gap}] [$box xMax] [expr {[$box yMax] + $gap}]
        } else {
          odb::dbObstruction_create $block $layer [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]
        }
        incr blocked
        if {$clock_cross < 0} {
          continue
        }
        foreach next [list [expr {$level - 1}] [expr {$level + 1}]] {
          if {$next < $cross_lowest || $next > $highest} {
            continue
          }
          set next_layer [$tech findRoutingLayer $next]
          set margin [expr {$clock_cross * [$next_layer getPitch]}]
          odb::dbObstruction_create $block $next_layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
          incr crossed
        }
      }
    }
  }
  puts "eco: $blocked clock wire shapes blocked with a halo of $clock_halo tracks for the changed nets"
  if {$clock_cross >= 0} {
    puts "eco: $crossed footprints on the neighbouring layers from [[$tech findRoutingLayer $cross_lowest] getName] up blocked, widened by $clock_cross tracks"
  }
}

set_routing_layers -signal [join $signal_layers -]
global_route -verbose
lassign $signal_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $output_dir/scratch_drc.rpt -verbose 1
write_def $output_dir/scratch.def
