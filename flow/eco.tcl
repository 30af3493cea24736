source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# ECO on the routed database: setup at SS and hold at SS and FF, on extracted parasitics, with the
# constraints' uncertainties and derates. A database that needs nothing is passed on unchanged.
define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set input_db [stage_file route_detail odb]
read_db $input_db
set ::clock_tree_built 1
read_sdc $func_sdc
apply_memory_hold_target $hold_margin_eco
source $platform_dir/setRC.tcl
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
apply_dont_use
allow_hold_cells
pad_wide_cells
set rules $platform_dir/rcx_patterns.rules

# extraction, read into both corners
proc extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slacks {} {
  return [list [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] \
    [sta::worst_slack -min -scene fast]]
}
proc print_slacks {when values misses} {
  lassign $values setup hold_slow hold_fast
  lassign $misses slews capacitances
  puts [format "eco: %s: setup SS %.2f ps, hold SS %.2f ps, hold FF %.2f ps; %d slew and %d capacitance misses" \
    $when $setup $hold_slow $hold_fast $slews $capacitances]
}

# the cells and wires as routed
set block [ord::get_db_block]
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $signatures
}
set masters_before [cell_masters]
set wires_before [wire_signatures]

set reports [file dirname [stage_file eco odb]]
extract $rules $reports/routed.spef
set before [slacks]
set misses [limit_misses]
print_slacks "routed database" $before $misses
lassign $before setup hold_slow hold_fast
lassign $misses slews capacitances

set output_db [stage_file eco odb]
set output_def [stage_file eco def]
if {$setup >= $setup_margin_eco && $hold_slow >= $hold_margin_eco && $hold_fast >= $hold_margin_eco
    && $slews == 0 && $capacitances == 0} {
  puts "eco: nothing to repair (setup margin $setup_margin_eco ps, hold margin $hold_margin_eco ps, no slew or\
    capacitance miss): the routed database is passed on unchanged"
  file copy -force $input_db $output_db
  file copy -force [stage_file route_detail def] $output_def
  exit 0
}

if {![info exists ::env(ECO_REPAIR)]} {
  error "eco: ECO_REPAIR names no repair script"
}
source $::env(ECO_REPAIR)
eco_repair $rules $setup_margin_eco $hold_margin_eco

# what the ECO changed
set masters_after [cell_masters]
set added [dict create]
set resized 0
set removed 0
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name]} {
    dict incr added $master
  } elseif {[dict get $masters_before $name] ne $master} {
    incr resized
  }
}
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    incr removed
  }
}
set rerouted 0
dict for {name signature} [wire_signatures] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    incr rerouted
  }
}
set added_count 0
dict for {master count} $added {
  incr added_count $count
}
puts "eco: cells added $added_count, resized $resized, removed $removed; nets rerouted $rerouted"
dict for {master count} $added {
  puts "eco:   added $count $master"
}

extract $rules $reports/repaired.spef
print_slacks "after the ECO" [slacks] [limit_misses]
check_placement -verbose
global_connect
report_design_area

write_db $output_db
write_def $output_def
