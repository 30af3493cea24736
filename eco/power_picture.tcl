# the whole block with release 1.2's hold cells at the memory inputs highlighted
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

set prefix $::env(ECO_PREFIX)
set count 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}_hold_* [$inst getName]]} {
    incr count
  }
}
if {!$count} {
  error "picture: no hold cell of the ECO in the layout"
}
puts "picture: $count hold cells of the ECO"

# cells only, so that the highlighted ones stand out; run with -gui, which selection needs
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name "${prefix}_hold_*" -highlight 0
set die [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
save_image -area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] \
  [expr {[$die yMax] / $units}]] -resolution 0.1 $::env(PICTURE_PNG)
