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

# Rails and memory pins reach only M5, so no rail stack lands under a reserved track. The grid makes one
# cut per layer at each crossing with M8, held on the M6 and M7 tracks that remain.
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
  set strap $macro_strap_m5
  if {[dict exists $macro_strap_m5_masters [[$inst getMaster] getName]]} {
    set strap [dict get $macro_strap_m5_masters [[$inst getMaster] getName]]
  }
  set width [dict get $strap width]
  set origin [expr {[[$inst getBBox] xMin] / double($dbu)}]
  add_pdn_stripe -grid $name -layer M5 -width $width -spacing [expr {$period - $width}] \
    -pitch [dict get $strap pitch] -offset [strap_offset $origin]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers [list M5 $lower_power] {*}$stack_via
}

pdngen

# The single stack at each crossing carried the whole local current through three cuts in series. More
# rows go in above and below it, one reserved period apart, so every one stays on a middle free M6 track,
# and a strip on its M7 track joins their pads.
set tech [ord::get_db_tech]
set step [expr {round($period * $dbu)}]
set stack_vias [lmap name {VIA56 VIA67 VIA78} { $tech findVia $name }]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [dict create M5 {} $lower_power {}]
  set crossings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL" && [$via getName] eq "VIA56"} {
          lappend crossings [list $swire {*}[$box getViaXY]]
        }
      } elseif {[dict exists $straps [[$box getTechLayer] getName]]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # a row needs the M5 pad of VIA56 inside an M5 strap and the M8 pad of VIA78 inside an M8 strap
  set added 0
  foreach crossing $crossings {
    lassign $crossing swire x y
    set rows {}
    for {set row [expr {$y - 8 * $step}]} {$row <= $y + 8 * $step} {incr row $step} {
      set fits {}
      foreach {layer half_x half_y} [list M5 12 27 $lower_power 27 20] {
        set inside 0
        foreach rect [dict get $straps $layer] {
          lassign $rect lx ly ux uy
          if {$x - $half_x >= $lx && $x + $half_x <= $ux && $row - $half_y >= $ly && $row + $half_y <= $uy} {
            set inside 1
            break
          }
        }
        lappend fits $inside
      }
      if {$fits eq {1 1}} {
        lappend rows $row
      }
    }
    foreach row $rows {
      if {$row == $y} {
        continue
      }
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $x $row STRIPE
      }
      odb::dbSBox_create $swire [$tech findLayer M6] [expr {$x - 27}] [expr {$row - 27}] \
        [expr {$x + 27}] [expr {$row + 27}] DRCFILL
      incr added
    }
    if {[llength $rows] > 1} {
      odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x - 16}] [expr {[lindex $rows 0] - 35}] \
        [expr {$x + 16}] [expr {[lindex $rows end] + 35}] DRCFILL
    }
  }
  puts "pdn: $net_name has [llength $crossings] crossings from M5 to $lower_power with $added more stacks"
}

# the platform gives M8 and M9 no resistance
set_layer_rc -layer $lower_power -resistance 8.4e-3
set_layer_rc -layer $upper_power -resistance 8.9e-3
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_file pdn odb]
write_def [stage_file pdn def]
