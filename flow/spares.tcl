# Spare groups for later metal-only changes, one on each point of a square grid of spare_pitch over the
# core, placed FIRM on sites that no macro, its halo, a channel between macros, a blockage or a fixed cell
# holds. Gates and hold
# cells have their inputs on the group's TIELO and their outputs open. The flip-flops take the ungated
# pixel clock and D from the same tie, and the scan stitch that follows puts them on the nearest chain.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# keep-out boxes: each macro with its halo, and the channels narrower than spare_channel between two macros
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($spare_channel * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts {}
foreach box $macro_boxes {
  lassign $box xl yl xh yh
  lappend keepouts [list [expr {$xl - $halo}] [expr {$yl - $halo}] [expr {$xh + $halo}] [expr {$yh + $halo}]]
  foreach other $macro_boxes {
    lassign $other other_xl other_yl other_xh other_yh
    set gap_x [expr {$other_xl - $xh}]
    set gap_y [expr {$other_yl - $yh}]
    if {$gap_x > 0 && $gap_x <= $channel && $other_yl < $yh && $other_yh > $yl} {
      lappend keepouts [list $xh [expr {max($yl, $other_yl) - $halo}] $other_xl [expr {min($yh, $other_yh) + $halo}]]
    }
    if {$gap_y > 0 && $gap_y <= $channel && $other_xl < $xh && $other_xh > $xl} {
      lappend keepouts [list [expr {max($xl, $other_xl) - $halo}] $yh [expr {min($xh, $other_xh) + $halo}] $other_yl]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# occupied spans of each row, from the fixed cells and the keep-outs
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set spans {}
  foreach keepout $keepouts {
    lassign $keepout xl yl xh yh
    if {$yl < [$box yMax] && $yh > [$box yMin]} {
      lappend spans [list $xl $xh]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED PLACED SUGGESTED}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend spans [list [$cell xMin] [$cell xMax]]
    }
  }
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] $site_width [lsort -integer -index 0 $spans]]
}

# the group's cells, with a free site between neighbours and two at each end
set masters {}
set group_width 0
foreach name $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  lappend masters $master
}
set site_width [lindex $rows 0 4]
set group_width [expr {3 * $site_width}]
foreach master $masters {
  set group_width [expr {$group_width + [$master getWidth] + $site_width}]
}

# the start of the free run of a row nearest to x, or {} where none is wide enough within reach of x
proc free_start {row x width reach} {
  lassign $row inst row_xl row_yl row_xh site_width spans
  set best {}
  set start $row_xl
  foreach span [concat $spans [list [list $row_xh $row_xh]]] {
    lassign $span span_xl span_xh
    set run_xh [expr {min($span_xl, $row_xh)}]
    if {$run_xh - $start >= $width} {
      set want [expr {max($start, min($x - $width / 2, $run_xh - $width))}]
      set want [expr {$row_xl + (($want - $row_xl + $site_width - 1) / $site_width) * $site_width}]
      if {$want + $width <= $run_xh && ($best eq "" || abs($want + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
        set best $want
      }
    }
    set start [expr {max($start, $span_xh)}]
  }
  if {$best ne "" && abs($best + $width / 2 - $x) > $reach} {
    return {}
  }
  return $best
}

set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]]
set rows_at [dict create]
foreach row $rows {
  dict lappend rows_at [lindex $row 2] $row
}
set groups 0
set skipped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {

    # rows nearest the grid point first, up to four rows away
    set nearest [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
    set placed 0
    foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
      set row_y [expr {$nearest + $offset * $row_height}]
      if {![dict exists $rows_at $row_y]} {
        continue
      }
      set start ""
      foreach row [dict get $rows_at $row_y] {
        set start [free_start $row $x $group_width [expr {$pitch / 2}]]
        if {$start ne ""} {
          break
        }
      }
      if {$start eq ""} {
        continue
      }

      # cells left to right, in the row's orientation
      set orient [[lindex $row 0] getOrient]
      set low [odb::dbNet_create $block spare_${groups}_low]
      set cell_x [expr {$start + 2 * $site_width}]
      set number 0
      set tie ""
      foreach master $masters {
        set inst [odb::dbInst_create $block $master spare_${groups}_$number]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        set cell_x [expr {$cell_x + [$master getWidth] + $site_width}]
        incr number
        set flop [expr {[$inst findITerm SI] ne "NULL"}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set pin [$mterm getName]
          if {$flop && $pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {!$flop || $pin eq "D"} {
            $iterm connect $low
          }
        }
        if {[string match TIELO* [$master getName]] && $tie eq ""} {
          set tie $inst
          [$inst findITerm L] connect $low
        }
        if {!$flop} {
          $inst setDoNotTouch 1
        }
      }
      if {$tie eq ""} {
        error "spares: the mix has no TIELO to tie the group's inputs"
      }
      $low setDoNotTouch 1
      incr groups
      set placed 1
      break
    }
    if {!$placed} {
      incr skipped
    }
  }
}
puts "spares: $groups groups of [llength $masters] cells on a [format %.1f $spare_pitch] um grid,\
  $skipped grid points in keep-outs or without a free run"
