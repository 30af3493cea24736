source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_verilog $netlist
link_design $top_module

# The timer only warns when a query in the constraints matches nothing, so such a warning stops the flow.
tee -variable sdc_messages [list read_sdc $func_sdc]
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "floorplan: $func_sdc matches nothing in: $unmatched"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The outline is frozen: the core and die come from the settings, not from the netlist's area, so that a
# re-synthesis or an ECO never moves an outline that the chip top has planned around. The utilization
# that the netlist gives in it is printed for the record.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
foreach {name value step} [list width $core_width $site_width height $core_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: the core $name $value um is not a whole number of [format %.3f $step] um steps"
  }
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts "floorplan: cell and macro area [format %.1f $cell_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um,\
  utilization [format %.2f [expr {100.0 * $cell_area / ($core_width * $core_height)}]]%"

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks
source $platform_dir/openRoad/make_tracks.tcl

# every fourth M6 and M7 track is taken out of the grid and left to the chip
foreach layer_name $reserved_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set kept [expr {$vertical ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  set preferred [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $preferred origin count step
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  if {$vertical} {
    $grid addGridPatternY {*}$kept
  } else {
    $grid addGridPatternX {*}$kept
  }
  for {set phase 1} {$phase < $reserved_track_period} {incr phase} {
    set pattern [list [expr {$origin + $phase * $step}] [expr {$count / $reserved_track_period}] \
      [expr {$step * $reserved_track_period}]]
    if {$vertical} {
      $grid addGridPatternX {*}$pattern
    } else {
      $grid addGridPatternY {*}$pattern
    }
  }
}

# macros
proc macro_index {inst} {
  if {[regexp {\[(\d+)\]} [$inst getName] -> index] || [regexp {(\d+)\D*$} [$inst getName] -> index]} {
    return $index
  }
  return 0
}
proc by_index {a b} {
  return [expr {[macro_index $a] - [macro_index $b]}]
}
set slots {}
set history {}
set line_buffers {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_64x64"} {
    lappend line_buffers $inst
  } elseif {[string match -nocase *history* [$inst getName]]} {
    lappend history $inst
  } else {
    lappend slots $inst
  }
}
set slots [lsort -command by_index $slots]
set line_buffers [lsort -command by_index $line_buffers]
if {[llength $history] != 1 || [llength $line_buffers] != 2 || [llength $slots] < 3} {
  error "floorplan: expected slot memories, one history memory and two line buffers, found\
    [llength $slots], [llength $history] and [llength $line_buffers]"
}

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}


# the lowest row from y up on which the macro's M4 pins lie on M4 tracks, so that the router reaches them
proc pin_track_row {inst y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[ord::get_db_tech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set offset ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set offset [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
      if {$offset ne ""} break
    }
    if {$offset ne ""} break
  }
  set y_dbu [expr {round($y * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  for {set k 0} {$k < 16} {incr k} {
    if {($y_dbu + $k * $row + $offset - $origin) % $step == 0} {
      return [expr {($y_dbu + $k * $row) / double($dbu)}]
    }
  }
  error "floorplan: no row puts the pins of [$inst getName] on M4 tracks"
}

# memory row along the south edge, history at the east end, pins facing west
set x $core_ux
foreach inst [lreverse [concat $slots $history]] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [snap [expr {$x - $width}] $core_lx $site_width]
  set y [pin_track_row $inst $core_ly]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts "floorplan: [$inst getName] at [format %.3f $x] [format %.3f $y] R0"
  set x [expr {$x - $macro_gap}]
  set memory_top [expr {[[$inst getBBox] yMax] / double($dbu)}]
}
set west_column [expr {$x + $macro_gap - $core_lx}]

# line buffers in the west column, beside the upper half where the pixel pins are
set x [snap [expr {$core_lx + $line_buffer_inset}] $core_lx $site_width]
set y [snap [expr {$core_ly + 0.5 * $core_height}] $core_ly $row_height]
set stack vertical
set line_buffer_width [expr {[[[lindex $line_buffers 0] getMaster] getWidth] / double($dbu)}]
if {$west_column < $line_buffer_inset + $line_buffer_width + 2 * $macro_halo + 14.0} {
  # Too narrow for rows on both sides, so they stand above the west end of the memory row in a step: the
  # second east of the first and above its top. The write data, address and control nets that the two
  # buffers share then pass over the first buffer's top through rows of cells, where side by side they
  # had to cross the first buffer, over which no horizontal track below M6 is free.
  set y [snap [expr {$memory_top + 2 * $macro_halo + $row_height}] $core_ly $row_height]
  set stack step
}
foreach inst $line_buffers {
  set y [pin_track_row $inst $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts "floorplan: [$inst getName] at [format %.3f $x] [format %.3f $y] R0"
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  if {$stack eq "vertical" || $stack eq "step"} {
    set y [snap [expr {$y + $height + 2 * $macro_halo + $row_height}] $core_ly $row_height]
  }
  if {$stack eq "step"} {
    set x [snap [expr {$x + $width + $macro_gap}] $core_lx $site_width]
  }
}
puts "floorplan: west column [format %.2f $west_column] um"

# halos
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set die_width [expr {$core_ux + $core_margin}]
set die_height [expr {$core_uy + $core_margin}]
if {$pin_source_def eq ""} {
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
  set_io_pin_constraint -pin_names [get_ports pix_*] -region [format "left:%.3f-%.3f" [expr {$core_ly + 0.5 * $core_height}] $core_uy]
  set_io_pin_constraint -pin_names [get_ports m_axis_*] -region [format "right:%.3f-%.3f" [expr {$memory_top + $macro_halo}] $core_uy]
  set_io_pin_constraint -pin_names [get_ports {ring_* rst_n scan_*}] -region top:*
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5 -min_distance 0.192
} else {
  # Another grade takes the pin shapes of an earlier layout of the block, so that both fit the same place
  # in the chip. Every signal pin there is a rectangle around a placed or fixed point in orientation N.
  set source [open $pin_source_def]
  set text [read $source]
  close $source
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != $dbu} {
    error "floorplan: $pin_source_def is not in the design's units of $dbu per um"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "floorplan: $pin_source_def has no PINS section"
  }
  set copied 0
  foreach statement [split [string map {"\n" " "} $pins_text] ";"] {
    if {![regexp {^\s*- (\S+) } $statement -> name] || [string match {*+ SPECIAL*} $statement]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer_name x1 y1 x2 y2]
        || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $statement -> status x y]} {
      error "floorplan: cannot read the pin $name of $pin_source_def"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: $pin_source_def has the pin $name, which the design lacks"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "floorplan: $pin_source_def has no pin [$bterm getName]"
    }
  }
  puts "floorplan: $copied pins as in $pin_source_def"
}

# padding of cells with many signal pins
puts "floorplan: padding on [pad_wide_cells] masters"

# shift constraints, read last because a second mode drops the first
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
tee -variable sdc_messages [list read_sdc -mode shift $shift_sdc]
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "floorplan: $shift_sdc matches nothing in: $unmatched"
}

write_db [stage_file floorplan odb]
write_def [stage_file floorplan def]
