lassign $argv output threads top flavours
if {$top eq ""} {
    set top height_engine
}
if {$flavours eq ""} {
    set flavours {LVT SLVT}
}
set_thread_count $threads

# slow corner libraries, LVT first for the units, the flip-flops and the clock gates; a build may add RVT
# for the logic where slack allows
set platform $env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM
set cell_libraries [list $library_folder/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach flavour $flavours {
    lappend cell_libraries \
        $library_folder/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $library_folder/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $library_folder/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $library_folder/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
set macros {fakeram7_2048x39 fakeregfile_64x64}
read_liberty {*}$cell_libraries
read_liberty {*}[lmap macro $macros { string cat $library_folder/$macro.lib }]

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef {*}[lmap macro $macros { string cat $platform/lef/$macro.lef }]
flow_source $platform/setRC.tcl

# The flip-flops must have a scan twin for the swap after the floorplan (DFFHQNx1 to x3 become SDFHx1
# to x3), so DFFHQx4, the falling-edge and the set-reset flip-flops are barred with the latches.
# Scan flip-flops and clock gates come only from the layout and the clock gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L

# design
set sources [list rtl/height_engine_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
read_rtl -top $top {*}$sources

if {$top eq "height_engine"} {
    set_reset_inputs {rst_n ring_rst_n}
}

# The sign-off comparison of the netlist with the RTL pairs registers by name, so every register stays
# as written and stores its own value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The netlist is built for a late derate of 10%, twice that of sign-off, to leave room for placement
# and the clock tree. The reports go back to the derate of the constraints.
set_timing_derate -late 1.10

# Clock gates that are always open still gate a clock tree branch of their own. Register bits are
# named with a $ tag and are passed over, since they have no cell yet.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {![string match {*$*} [get_full_name $cell]] && [get_property $cell ref_name] eq "ICGx1_ASAP7_75t_L"} {
        lappend clock_gates $cell
    }
}
puts "[llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SLVT is priced above its leakage alone to hold it under its share of the instances
set_layout_estimate -figures {leak_price 0.2}
synthesize -stages $output/stages

set_timing_derate -late 1.05
file mkdir $output/reports
report_results > $output/reports/results.txt
report_cell_usage -flat > $output/reports/cells.txt
report_estimate -path_count 4 > $output/reports/estimate.txt
report_checks -path_count 20 > $output/reports/paths.txt
report_checks -path_count 200 -format end > $output/reports/endpoints.txt
report_check_types > $output/reports/electrical.txt
write_register_record -flat $output/reports/registers.tsv
write_netlist -flat $output/$top.v

# threshold voltage mix of the standard cells, held to the SLVT limit
set counts [dict create L 0 SL 0 R 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts $flavour
    }
}
set standard_cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, $standard_cells)}]
set report [open $output/reports/vt_mix.txt w]
puts $report [format "standard cells %d" $standard_cells]
dict for {flavour count} $counts {
    puts $report [format "%-4s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $standard_cells)}]]
}
close $report
puts [format "SLVT share %.1f%% of %d standard cells" $slvt_share $standard_cells]
if {$slvt_share > 28.0} {
    error [format "SLVT share %.1f%% is over the limit of 28%%" $slvt_share]
}
