source flow/settings.tcl
set_thread_count $thread_count

set start_db $::env(ECO_START_DB)
set cone_file $::env(ECO_CONE)
set chains_file $::env(ECO_CHAINS)
set output_dir $::env(ECO_OUTPUT)
set prefix $::env(ECO_PREFIX)
file mkdir $output_dir

# both corners, as in the release's ECO stage
define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
apply_dont_use
pad_wide_cells
source $cone_file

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

# fillers out, kept for their return where no new cell lands
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fillers] fillers taken out"

global_route -start_incremental

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# new registers, as their scan twins
set new_insts {}
foreach entry $eco_new_registers {
  lassign $entry name master gate
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    error "eco: no scan twin for $master of $name"
  }
  set flop [odb::dbInst_create $block [master_of SDFHx${drive}_$suffix] $name]
  lappend new_insts $flop
}

# new cells of the cones
foreach entry $eco_cells {
  lassign $entry name master pins
  lappend new_insts [odb::dbInst_create $block [master_of $master] $name]
}

# a reference's anchor: the cell or port whose output the cone reads
proc anchor_of {reference} {
  lassign $reference kind first second
  switch $kind {
    new { return "" }
    pin { return $first }
    port { return "port $first" }
    default { error "eco: unknown reference $reference" }
  }
}

proc anchor_point {anchor} {
  if {[llength $anchor] == 2 && [lindex $anchor 0] eq "port"} {
    set bterm [[ord::get_db_block] findBTerm [lindex $anchor 1]]
    if {$bterm eq "NULL"} {
      error "eco: no port [lindex $anchor 1]"
    }
    set box [$bterm getBBox]
  } elseif {[string match *dbInst* $anchor]} {
    set box [$anchor getBBox]
  } else {
    set box [[find_inst $anchor] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# what each new cell reads and drives
set links [dict create]
proc add_link {from to} {
  global links
  dict lappend links $from $to
  dict lappend links $to $from
}
set net_owner [dict create]
foreach entry $eco_cells {
  lassign $entry name master pins
  dict for {pin reference} $pins {
    if {[lindex $reference 0] eq "new"} {
      dict lappend net_owner [lindex $reference 1] $name
    } else {
      add_link $name [anchor_of $reference]
    }
  }
}
foreach entry $eco_rewired {
  lassign $entry name pin reference
  if {[lindex $reference 0] eq "new"} {
    dict lappend net_owner [lindex $reference 1] $name
  } else {
    add_link $name [anchor_of $reference]
  }
}
dict for {net owners} $net_owner {
  foreach first $owners {
    foreach second $owners {
      if {$first ne $second} {
        dict lappend links $first $second
      }
    }
  }
}

# Start places: each new cell at the mean of what it connects to, found by relaxation from the
# registers and ports at the cones' edges.
set new_names [lmap inst $new_insts { $inst getName }]
set point [dict create]
foreach name $new_names {
  dict set point $name {}
}
for {set round 0} {$round < 60} {incr round} {
  foreach name $new_names {
    set xs 0
    set ys 0
    set count 0
    foreach other [lsort -unique [dict get $links $name]] {
      if {[dict exists $point $other]} {
        set at [dict get $point $other]
      } else {
        set at [anchor_point $other]
      }
      if {[llength $at] == 2} {
        incr xs [lindex $at 0]
        incr ys [lindex $at 1]
        incr count
      }
    }
    if {$count} {
      dict set point $name [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}

# Every cell of the release is held while the new cells are legalized into free sites.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_names [$inst getName]] < 0} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
foreach inst $new_insts {
  set at [dict get $point [$inst getName]]
  if {[llength $at] != 2} {
    error "eco: no start place for [$inst getName]"
  }
  $inst setLocation {*}$at
  $inst setPlacementStatus PLACED
}
detailed_placement
set moved_new 0.0
foreach inst $new_insts {
  lassign [dict get $point [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set moved_new [expr {max($moved_new, (abs($new_x - $x) + abs($new_y - $y)) / 1000.0)}]
}
puts [format "eco: %d new cells legalized, the farthest %.2f um from its start place" [llength $new_insts] $moved_new]
foreach pair $held {
  lassign $pair inst status
  $inst setPlacementStatus $status
}

# A cone reads a register, memory or port at the net nearest the reader, on the net itself or behind
# the buffers and hold cells that it drives, so that it loads no long wire of the release.
proc buffered_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUFx|HB\d)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
          lappend nets [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [anchor_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [anchor_point [list port [$bterm getName]]]
  }
  error "eco: net [$net getName] has no driver"
}

proc nearest_net {nets point} {
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [driver_point $net] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc reference_net {reference reader} {
  global block
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
      return $net
    }
    pin {
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL"} {
        error "eco: no pin $second on $first"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_$second"]
        $iterm connect $net
      }
    }
    port {
      # behind the port's own buffer, which every input port has, so that no logic hangs on the pin
      set nets [lrange [buffered_nets [[$block findBTerm $first] getNet]] 1 end]
      if {![llength $nets]} {
        error "eco: port $first has no input buffer"
      }
      return [nearest_net $nets [anchor_point $reader]]
    }
  }
  return [nearest_net [buffered_nets $net] [anchor_point $reader]]
}

# wiring of the cones
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [find_inst $name]
  dict for {pin reference} $pins {
    set net [reference_net $reference $inst]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# rewired register pins, and the release's logic that they leave without a load
set dead_candidates {}
foreach entry $eco_rewired {
  lassign $entry name pin reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend dead_candidates $old_net
  }
  set net [reference_net $reference $inst]
  $iterm connect $net
  touch $net
}

set swept {}
while {[llength $dead_candidates]} {
  set net [lindex $dead_candidates 0]
  set dead_candidates [lrange $dead_candidates 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fake)} $master] || [$driver isBlock]} {
      continue
    }
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set outputs_loaded 1
      }
    }
    if {$outputs_loaded} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_candidates [$iterm getNet]
        touch [$iterm getNet]
      }
    }
    lappend swept "[$driver getName] $master"
    odb::dbInst_destroy $driver
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $swept] cells swept as dead"
foreach line $swept {
  puts "eco:   swept $line"
}

# Clock: each new flip-flop hangs on the nearest leaf net, below its own clock gate, of the tree that
# the release built.
proc leaf_nets {gate_name} {
  set gate [find_inst $gate_name]
  set root [[$gate findITerm GCLK] getNet]
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

set clock_hookups {}
foreach entry $eco_new_registers {
  lassign $entry name master gate
  set flop [find_inst $name]
  set leaf [nearest_net [leaf_nets $gate] [anchor_point $flop]]
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  lappend clock_hookups "$name [$leaf getName]"
  puts "eco: clock of $name from leaf net [$leaf getName]"
}

# Scan: each new flip-flop joins the chain of the nearest scan flip-flop of the release, just ahead of it,
# and takes its scan enable.
# chain lines are words split at blanks, so that the names keep their escapes
set chains {}
set chain_lines [open $chains_file]
foreach line [split [read $chain_lines] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] >= 2} {
    lappend chains $words
  }
}
close $chain_lines

set chained {}
foreach entry $eco_new_registers {
  lassign $entry name master gate
  set flop [find_inst $name]
  lassign [anchor_point $flop] x y
  set best ""
  set best_distance 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach member [lrange [lindex $chains $chain] 2 end] {
      if {[lsearch -exact $new_names $member] >= 0} {
        continue
      }
      lassign [anchor_point [find_inst $member]] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $member]
        set best_distance $distance
      }
    }
  }
  lassign $best chain member
  set next [find_inst $member]
  set scan_in [$next findITerm SI]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $scan_net
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $output
  }
  $scan_in connect $output
  set enable [[$next findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  foreach net [list $scan_net $output $enable] {
    touch $net
  }
  set members [lindex $chains $chain]
  set position [lsearch -exact $members $member]
  set members [linsert $members $position $name]
  lset members 1 [expr {[lindex $members 1] + 1}]
  lset chains $chain $members
  lappend chained "$name chain [lindex $members 0] ahead of $member"
  puts "eco: $name joins scan chain [lindex $members 0] ahead of $member"
}
set sink [open $output_dir/scan_chains.txt w]
foreach members $chains {
  puts $sink [join $members " "]
}
close $sink

global_connect

# new nets and those with new or lost pins lose their wires and are routed again
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched_nets] nets to route"

# trunk layers, as the release routed them
set trunk_nets {}
set pending [lmap port {clk ring_clk} { $block findNet $port }]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $seen $net] >= 0} {
    continue
  }
  lappend seen $net
  set outputs {}
  set reaches_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ([regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
        || [$inst findITerm GCLK] ne "NULL")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
    } else {
      set reaches_sink 1
    }
  }
  if {!$reaches_sink} {
    lappend trunk_nets [$net getName]
  }
  lappend pending {*}$outputs
}
puts "eco: [llength $trunk_nets] trunk nets"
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
  set filler [odb::dbInst_create $block [master_of $master] $name]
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
puts "eco: [expr {[llength $fillers] - $kept_fillers}] fillers gave way to new cells"
filler_placement -prefix ${prefix}_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# what changed
set added [dict create]
set fillers_added 0
set resized 0
set moved 0
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    if {![dict exists $masters_before $name]} {
      incr fillers_added
    }
  } elseif {![dict exists $masters_before $name]} {
    dict incr added [[$inst getMaster] getName]
  } else {
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[dict get $places_before $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
}
set fillers_removed 0
dict for {name master} $masters_before {
  if {[$block findInst $name] eq "NULL"} {
    if {[string match FILLER* $master]} {
      incr fillers_removed
    } else {
      lappend removed "$name $master"
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [list [$wire getLength] [$wire length]]} {
    incr rerouted
  }
}
set added_count 0
dict for {master count} $added {
  incr added_count $count
}
puts "eco: cells added $added_count, resized $resized, moved $moved, removed [llength $removed]; nets rerouted $rerouted"
puts "eco: fillers removed $fillers_removed, added $fillers_added"
dict for {master count} $added {
  puts "eco:   added $count $master"
}
foreach line $removed {
  puts "eco:   removed $line"
}

check_placement -verbose
write_db $output_dir/routed.odb
