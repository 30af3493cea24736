# close view of the ECO's cells, highlighted among the cells of release 1.1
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

# the view spans the new cells with a margin of 5 um
set prefix $::env(ECO_PREFIX)
set boxes {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}_cell_* [$inst getName]] || [string match {stream.queue_conflict*} [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $boxes]} {
  error "picture: no ECO cell in the layout"
}
set units [$block getDbUnitsPerMicron]
set margin [expr {5 * $units}]
set die [$block getDieArea]
set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin) / double($units)}]
set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin) / double($units)}]
set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin) / double($units)}]
set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin) / double($units)}]
puts [format "picture: %d ECO cells in %.1f %.1f %.1f %.1f um" [llength $boxes] $x0 $y0 $x1 $y1]

# cells only, so that the highlighted ones stand out; run with -gui, which selection needs
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name "${prefix}_cell_*" -highlight 0
select -type Inst -name "stream.queue_conflict*" -highlight 1
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.02 $::env(PICTURE_PNG)
