# Release 1.2 on extracted wires: the guard, the hold margins and the memory inputs' target, repaired where
# missed, and the final reports.
source flow/settings.tcl
source [file dirname [info script]]/power_common.tcl
set_thread_count $thread_count

set routed_db $::env(POWER_ROUTED_DB)
set output_dir $::env(POWER_OUTPUT)
set prefix $::env(POWER_PREFIX)
file mkdir $output_dir

load_three_corners $routed_db
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
apply_dont_use
allow_hold_cells
pad_wide_cells
set rules $platform_dir/rcx_patterns.rules

set memory_pin_names [dict create]
foreach pin [memory_input_pins] {
  dict set memory_pin_names [plain_name [$pin getName]] 1
}

# worst memory input and worst other end, hold at the fast corner
proc hold_figures {} {
  global memory_pin_names
  set memory 1e9
  set memory_pin ""
  set other 1e9
  dict for {pin slack} [end_slacks min fast] {
    if {[dict exists $memory_pin_names $pin]} {
      if {$slack < $memory} {
        set memory $slack
        set memory_pin $pin
      }
    } elseif {$slack < $other} {
      set other $slack
    }
  }
  return [list $memory $memory_pin $other]
}

proc figures {when} {
  print_corner_slacks $when
  set setup [expr {min([sta::worst_slack -max -scene slow], [sta::worst_slack -max -scene typical],
    [sta::worst_slack -max -scene fast])}]
  set hold_slow [sta::worst_slack -min -scene slow]
  lassign [hold_figures] memory memory_pin other
  set misses [limit_misses]
  puts [format "power: %s: memory inputs' hold at FF %.2f ps (%s), other ends %.2f ps; %d slew and %d capacitance\
    misses" $when $memory $memory_pin $other {*}$misses]
  return [list $setup $hold_slow $memory $other {*}$misses]
}

# The database is written before extraction, which drops the router's patches.
set output_db $output_dir/height_engine.odb
set output_def $output_dir/height_engine.def
write_db $output_db
write_def $output_def

extract_all $output_dir/routed.spef
lassign [figures "routed database"] setup hold_slow memory other slews capacitances

# Repair to the same margins. The memories' clock pins take the difference between their hold target and the
# others' margin as extra hold uncertainty, so that one repair serves both.
if {$setup < $setup_guard || $hold_slow < $hold_margin_eco || $other < $hold_margin_eco
    || $memory < $memory_hold_target || $slews > 0 || $capacitances > 0} {
  if {![info exists ::env(ECO_REPAIR)]} {
    error "power: ECO_REPAIR names no repair script"
  }
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # the constraints' own hold uncertainty is 10 ps, which a pin's value replaces
  set memory_clock_pins {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          lappend memory_clock_pins [get_pins [plain_name [$iterm getName]]]
        }
      }
    }
  }
  set_clock_uncertainty -hold [expr {$memory_hold_target - $hold_margin_eco + 10}] $memory_clock_pins
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  source $::env(ECO_REPAIR)
  eco_repair $rules $setup_guard $hold_margin_eco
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
  puts "power: repair added $added cells and resized $resized"
  unset_clock_uncertainty -hold $memory_clock_pins

  # fillers back where no new or resized cell stands, then the gaps filled anew
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed_insts $inst
    }
  }
  set kept_fillers 0
  foreach entry $fillers {
    lassign $entry name master x y orient
    set filler [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    set box [$filler getBBox]
    set overlaps 0
    foreach other_inst $changed_insts {
      set other [$other_inst getBBox]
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
  puts "power: [expr {[llength $fillers] - $kept_fillers}] fillers gave way to repair cells"
  filler_placement -prefix ${prefix}_REPAIR_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  write_db $output_db
  write_def $output_def
  extract_all $output_dir/repaired.spef
  lassign [figures "after repair"] setup hold_slow memory other slews capacitances
} else {
  puts "power: nothing to repair (setup guard $setup_guard ps, hold margin $hold_margin_eco ps, memory inputs'\
    hold target $memory_hold_target ps at FF)"
}

# final checks
check_placement -verbose
drt::check_drc -output_file $output_dir/drc.rpt
set report [open $output_dir/drc.rpt]
set markers [llength [lsearch -all -regexp [split [read $report] \n] {^\s*violation type}]]
close $report
puts "power: $markers router markers"
report_design_area

# the memory inputs one by one, and the worst paths
set table [open $output_dir/memory_hold_fast.txt w]
foreach pin [memory_input_pins] {
  set name [plain_name [$pin getName]]
  puts $table [format "%-48s %8.2f" $name [memory_pin_hold $name]]
}
close $table
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $output_dir/worst_paths_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $output_dir/worst_hold_paths_fast.rpt
if {$setup < $setup_guard || $hold_slow < $hold_margin_eco || $other < $hold_margin_eco
    || $memory < $memory_hold_target || $slews > 0 || $capacitances > 0 || $markers > 0} {
  puts "power: a margin is still missed"
  exit 1
}
