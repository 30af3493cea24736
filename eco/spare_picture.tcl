# close view of release 2.1's change: the spare cells it uses and the nets it routed, among release 2.0's
# cells; the other nets' wires are hidden
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_2048x39.lef \
    $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
proc read_names {path} {
  set stream [open $path]
  set names [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
  return $names
}
set cells [read_names $::env(PICTURE_CELLS)]
set nets [read_names $::env(PICTURE_NETS)]

# the view spans the cells on the changed nets with a margin of 5 um
set units [$block getDbUnitsPerMicron]
set boxes {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $boxes]} {
  error "picture: no cell on the changed nets"
}
set margin [expr {5 * $units}]
set die [$block getDieArea]
set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin) / double($units)}]
set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin) / double($units)}]
set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin) / double($units)}]
set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin) / double($units)}]
puts [format "picture: %d cells and %d nets in %.1f %.1f %.1f %.1f um" [llength $cells] [llength $nets] $x0 $y0 $x1 $y1]

# run with -gui, which selection needs
gui::set_display_controls "Nets/*" visible false
foreach name $cells {
  select -type Inst -name $name -highlight 0
}
foreach name $nets {
  select -type Net -name $name -highlight 1
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.05 $::env(PICTURE_PNG)
