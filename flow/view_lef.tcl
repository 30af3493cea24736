source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $::env(STAGE_DB)
set views_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# The abstract covers every layer in use, and on the reserved layers it leaves a corridor open over each
# reserved track. Any shape of the layout that reaches into a corridor is kept as an obstruction there,
# so that the track check sees it.
set cover_lef $views_dir/abstract_cover.lef
set detailed_lef $views_dir/abstract_detailed.lef
write_abstract_lef -bloat_occupied_layers $cover_lef
write_abstract_lef -bloat_factor 0 $detailed_lef

# reserved tracks, which the floorplan took out of the track grid once a period
set corridors {}
foreach layer_name $reserved_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set kept [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  set pitch [$layer getPitch]
  set low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set first [expr {[lindex $kept 0] - (([lindex $kept 0] - $low) / $pitch) * $pitch}]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set bands {}
  set reserved_first ""
  for {set track $first} {$track <= $high} {incr track $pitch} {
    if {[lsearch -sorted -integer $kept $track] >= 0} {
      continue
    }
    if {$reserved_first eq ""} {
      set reserved_first $track
    }
    if {($track - $reserved_first) % ($pitch * $reserved_track_period) == 0} {
      lappend bands [list [expr {$track - $half}] [expr {$track + $half}]]
    }
  }
  if {![llength $bands]} {
    error "view_lef: no reserved track on $layer_name"
  }
  puts "view_lef: $layer_name has [llength $bands] reserved tracks"
  dict set corridors $layer_name [dict create horizontal $horizontal bands $bands]
}

proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

# obstructions of the reserved layers: strips between the corridors
set obstructions {}
dict for {layer_name corridor} $corridors {
  set horizontal [dict get $corridor horizontal]
  set across_low [expr {$horizontal ? [$die xMin] : [$die yMin]}]
  set across_high [expr {$horizontal ? [$die xMax] : [$die yMax]}]
  set start [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set ends [concat [dict get $corridor bands] [list [list [expr {$horizontal ? [$die yMax] : [$die xMax]}] 0]]]
  set rects {}
  foreach band $ends {
    lassign $band band_low band_high
    if {$band_low > $start} {
      if {$horizontal} {
        lappend rects [list $across_low $start $across_high $band_low]
      } else {
        lappend rects [list $start $across_low $band_low $across_high]
      }
    }
    set start $band_high
  }
  dict set obstructions $layer_name [lmap rect $rects { lmap value $rect { microns $value } }]
}

# shapes of the layout that reach into a corridor
set detailed [open $detailed_lef]
set in_obstruction 0
set layer_name ""
while {[gets $detailed line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set in_obstruction 1 }
    LAYER { set layer_name [lindex $words 1] }
    RECT {
      if {!$in_obstruction || ![dict exists $corridors $layer_name]} {
        continue
      }
      set corners [lrange [regexp -inline -all {[-0-9.]+} [lrange $words 1 end]] end-3 end]
      lassign [lmap value $corners { expr {round($value * $dbu)} }] x1 y1 x2 y2
      set corridor [dict get $corridors $layer_name]
      if {[dict get $corridor horizontal]} {
        set low $y1
        set high $y2
      } else {
        set low $x1
        set high $x2
      }
      foreach band [dict get $corridor bands] {
        if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
          dict lappend obstructions $layer_name $corners
          break
        }
      }
    }
  }
}
close $detailed

# abstract: the cover with the reserved layers replaced
set cover [open $cover_lef]
set abstract [open $views_dir/$top_module.lef w]
set in_obstruction 0
set skip 0
set written {}
proc write_reserved {channel layer_name} {
  puts $channel "    LAYER $layer_name ;"
  foreach rect [dict get $::obstructions $layer_name] {
    puts $channel "      RECT  [join $rect { }] ;"
  }
}
while {[gets $cover line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set in_obstruction 1 }
    LAYER {
      set skip [expr {$in_obstruction && [dict exists $obstructions [lindex $words 1]]}]
      if {$skip} {
        write_reserved $abstract [lindex $words 1]
        lappend written [lindex $words 1]
      } else {
        puts $abstract $line
      }
      continue
    }
    END {
      set skip 0
      if {$in_obstruction} {
        foreach layer_name [dict keys $obstructions] {
          if {$layer_name ni $written} {
            write_reserved $abstract $layer_name
          }
        }
        set in_obstruction 0
      }
    }
    RECT - POLYGON {
      if {$skip} {
        continue
      }
    }
    default { set skip 0 }
  }
  puts $abstract $line
}
close $abstract
close $cover
file delete $cover_lef $detailed_lef
dict for {layer_name rects} $obstructions {
  puts "view_lef: $layer_name has [llength $rects] obstructions"
}
