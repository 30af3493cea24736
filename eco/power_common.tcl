# Shared by the release 1.2 stages: the three corners, the routed database and its timing.

# every corner of the sign-off, so that setup is kept at each
proc load_three_corners {db_file} {
  define_corners slow typical fast
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  read_db $db_file
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
}

# extraction with the platform's rules, read into every corner; the database is unchanged by it
proc extract_all {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
}

# The clock network: every cell from the clock ports through buffers, inverters, hold cells and clock
# gates, up to the sinks, as the release's ECO finds the trunk.
proc clock_network_insts {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending [lmap port {clk ring_clk} { $block findNet $port }]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && ([regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
          || [$inst findITerm GCLK] ne "NULL")} {
        dict set found [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# threshold flavour of a kit cell: R, L or SL; "" for anything else
proc cell_flavour {master_name} {
  if {[regexp {^.+_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc is_physical_only {master_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

# worst setup slack over a cell's pins at one corner, and worst hold slack at another, in ps
proc pin_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

# worst slack of every end: check max or min, scene; a dict from end pin to slack in ps
proc end_slacks {check scene} {
  set slacks [dict create]
  foreach path_end [sta::find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
                      -scenes $scene -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}

# Release 1.2 margins, derived in the power analysis's run record. The setup guard covers what the flow's
# extraction read above sign-off's. The memory inputs' hold target at FF is the 20 ps margin for their
# typical-only views plus the 6 ps by which the flow read those pins above sign-off.
set setup_guard 10.0
set memory_hold_margin 20.0
set memory_hold_target 26.0
set memory_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The tree's leaves were built as BUFx12f for the LVT tree. BUFx10 keeps skew within 50 ps at SS, where
# BUFx8 and BUFx6f reached 70 and 61 ps (runs/r16_release_1_2_power.rst).
set clock_leaf_buffer BUFx10_ASAP7_75t_R

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc print_corner_slacks {when} {
  set words {}
  foreach corner {slow typical fast} {
    lappend words [format "%s setup %.2f ps hold %.2f ps" $corner [sta::worst_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner]]
  }
  puts "power: $when: [join $words {, }]"
}

# data and control inputs of the memories, clock pins left out
proc memory_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# worst hold slack of one pin over the corners, in ps; the fast corner gives it
proc memory_pin_hold {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "power: no single pin $name"
  }
  return [get_property $pins slack_min]
}

# the instances along a path, named as the database names them without escapes
proc path_instances {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [plain_name [get_full_name [get_property $point pin]]]
    set cut [string last / $pin]
    if {$cut > 0} {
      lappend names [string range $pin 0 [expr {$cut - 1}]]
    }
  }
  return [lsort -unique $names]
}

# trunk nets of both clocks, as the release routed them: nets of the tree that reach no sink
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunk_nets {}
  set pending [lmap port {clk ring_clk} { $block findNet $port }]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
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
  return $trunk_nets
}

# what changed against the start: cells added, resized (swapped), moved and removed, and nets rerouted
proc report_changes {masters_before places_before wires_before} {
  set block [ord::get_db_block]
  set added [dict create]
  set swaps [dict create]
  set fillers_added 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      if {![dict exists $masters_before $name]} {
        incr fillers_added
      }
    } elseif {![dict exists $masters_before $name]} {
      dict incr added $master
    } else {
      if {[dict get $masters_before $name] ne $master} {
        dict incr swaps "[dict get $masters_before $name] $master"
      }
      if {[dict get $places_before $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
        incr moved
      }
    }
  }
  set fillers_removed 0
  set removed {}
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
  set swap_count 0
  dict for {pair count} $swaps {
    incr swap_count $count
  }
  puts "power: cells added $added_count, resized $swap_count, moved $moved, removed [llength $removed];\
    nets rerouted $rerouted"
  puts "power: fillers removed $fillers_removed, added $fillers_added"
  dict for {master count} $added {
    puts "power:   added $count $master"
  }
  foreach pair [lsort [dict keys $swaps]] {
    puts "power:   swapped [dict get $swaps $pair] [lindex $pair 0] to [lindex $pair 1]"
  }
  foreach line $removed {
    puts "power:   removed $line"
  }
}
