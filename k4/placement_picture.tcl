# a placed layout with the estimated routing congestion (RUDY) over it, for the comparison of arrangements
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

foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
  -resolution 0.1 $::env(PICTURE_PNG)
