source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file scan_stitch odb]

# macros: placed, inside the core, on the placement grid and clear of every other macro's halo
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set halo [expr {round($macro_halo * $dbu)}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend macro_faults "$name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other isPlaced]
        && [$box xMin] < [$other_box xMax] + $halo && [$box xMax] > [$other_box xMin] - $halo
        && [$box yMin] < [$other_box yMax] + $halo && [$box yMax] > [$other_box yMin] - $halo} {
      lappend macro_faults "$name overlaps [$other getName] or its halo"
    }
  }
}
if {[llength $macros] == 0} {
  lappend macro_faults "no macros in the design"
}
if {[llength $macro_faults]} {
  puts [join $macro_faults \n]
  error "place: [llength $macro_faults] macro placement faults"
}

read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
apply_dont_use

pad_wide_cells
global_placement -timing_driven -density $place_density

# a buffer between every switching port and the logic, so the ports present one known load and drive
buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies: every supply pin on VDD or VSS, and both grids whole
global_connect
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $expected"
    }
  }
}
if {[llength $supply_faults]} {
  puts [join [lrange $supply_faults 0 9] \n]
  error "place: [llength $supply_faults] supply pins off VDD and VSS"
}
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_db [stage_file place odb]
write_def [stage_file place def]
