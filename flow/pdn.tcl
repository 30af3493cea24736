source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file floorplan odb]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps are centred on the middle free M7 track of a reserved period, with VDD one period east of VSS
set track_origin 0.016
set track_pitch 0.064
set period [expr {$track_pitch * $reserved_track_period}]
set middle [expr {$track_origin + $track_pitch * $reserved_track_period / 2}]
proc strap_offset {start} {
  set first [expr {ceil(($start + 1.0 - $::middle) / $::period) * $::period + $::middle}]
  return [format %.3f [expr {$first - $start}]]
}
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# Rails and memory pins reach only M5, so no rail stack lands under a reserved track. The way up to M8
# is one cut per layer at each strap crossing, held on the M6 and M7 tracks that remain.
set stack_via {-fixed_vias {VIA56 VIA67 VIA78} -max_rows 1 -max_columns 1 -ongrid {M6 M7}}

# core grid
lassign $power_layers lower_power upper_power
define_pdn_grid -name core -voltage_domains CORE -pins $upper_power
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set width [dict get $strap_m5 width]
add_pdn_stripe -grid core -layer M5 -width $width -spacing [expr {$period - $width}] \
  -pitch [dict get $strap_m5 pitch] -offset [strap_offset $core_lx]
# The M8 pitch and the VDD to VSS distance are rounded to whole reserved periods, so that every stack
# below M8 lands on the middle free M6 track. On the track beside a reserved one, the M6 pad of a stack
# comes within spacing of the reserved track.
set width [dict get $strap_m8 width]
set pitch [format %.3f [expr {floor([dict get $strap_m8 pitch] / $period) * $period}]]
set spacing [format %.3f [expr {ceil(3 * $width / $period) * $period - $width}]]
add_pdn_stripe -grid core -layer $lower_power -width $width -spacing $spacing \
  -pitch $pitch -offset [format %.3f [expr {[strap_offset $core_ly] + $pitch}]]
puts "pdn: $lower_power straps $width um wide at a pitch of $pitch um, VDD to VSS [format %.3f [expr {$width + $spacing}]] um"
set width [dict get $strap_m9 width]
add_pdn_stripe -grid core -layer $upper_power -width $width -spacing [expr {2 * $width}] \
  -pitch [dict get $strap_m9 pitch] -offset [expr {[dict get $strap_m9 pitch] / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers [list M5 $lower_power] {*}$stack_via
add_pdn_connect -grid core -layers $power_layers -cut_pitch 0.114

# memory grids, one for each macro so that its M5 straps land on free M7 tracks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name grid_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  set pattern ^[regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]$
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [list $pattern] \
    -halo [lrepeat 4 $macro_halo]
  set width [dict get $macro_strap_m5 width]
  set origin [expr {[[$inst getBBox] xMin] / double($dbu)}]
  add_pdn_stripe -grid $name -layer M5 -width $width -spacing [expr {$period - $width}] \
    -pitch [dict get $macro_strap_m5 pitch] -offset [strap_offset $origin]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers [list M5 $lower_power] {*}$stack_via
}

pdngen

# the platform gives M8 and M9 no resistance
set_layer_rc -layer $lower_power -resistance 8.4e-3
set_layer_rc -layer $upper_power -resistance 8.9e-3
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_file pdn odb]
write_def [stage_file pdn def]
