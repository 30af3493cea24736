set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $env(LAYOUT_DEF)
write_verilog $env(NETLIST_OUT)
