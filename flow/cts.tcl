source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# slow and fast corners, for repair
define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db [stage_file place odb]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
apply_dont_use

set block [ord::get_db_block]

# memory clock pins
# The memories are taken off the clock nets while the tree is built and hung on the register tree
# afterwards, so that the builder gives them no macro tree of their own.
set memory_clock_pins {}
foreach clock_port {clk ring_clk} {
  set net [$block findNet $clock_port]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memory_clock_pins [list $iterm $clock_port]
    }
  }
}
foreach entry $memory_clock_pins {
  [lindex $entry 0] disconnect
}
puts "cts: [llength $memory_clock_pins] memory clock pins held off the tree"

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
pad_wide_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# leaf nets of a tree, found from its port through the tree buffers
proc tree_leaf_nets {port} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $port]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]] && [$iterm isClocked]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_distance {net x y} {
  set nearest -1
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each memory gets a buffer of its own beside its clock pin, fed from the net one level above the leaf
# that passes nearest, so that the pin sees the latency of the registers around it. The buffer is the
# strongest of the tree, since the two clock pins of a line buffer load as much as a leaf of registers.
set dbu [$block getDefUnits]
foreach inst [lsort -unique [lmap entry $memory_clock_pins { [lindex $entry 0] getInst }]] {
  set pins {}
  foreach entry $memory_clock_pins {
    if {[[lindex $entry 0] getInst] eq $inst} {
      lappend pins [lindex $entry 0]
      set clock_port [lindex $entry 1]
    }
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf ""
  set best_distance 0
  foreach net [tree_leaf_nets $clock_port] {
    set distance [pin_distance $net $pin_x $pin_y]
    if {$leaf eq "" || $distance < $best_distance} {
      set leaf $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_of $leaf] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $parent
  }
  set names [lmap iterm $pins { string cat [$inst getName] / [[$iterm getMTerm] getName] }]
  set location [list [expr {($pin_x - 3 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $names] \
    -location $location -buffer_name memory_clock -net_name memory_clock
  puts "cts: [$inst getName] clocked from [$parent getName], beside [$leaf_buffer getName]"
}
detailed_placement

# timing behind the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -clocks clk -scenes slow
report_clock_latency -clocks clk -scenes slow

# repair at both corners
repair_timing -setup -setup_margin $setup_margin_cts
if {$hold_margin_cts ne "none"} {
  allow_hold_cells
  apply_memory_hold_target $hold_margin_cts
  repair_timing -hold -hold_margin $hold_margin_cts
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -clocks clk -scenes slow
report_clock_latency -clocks clk -scenes slow
report_design_area

write_db [stage_file cts odb]
write_def [stage_file cts def]
