source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# both corners, for the final report
define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db [stage_file eco odb]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set reports [file dirname [stage_file finish odb]]

# fill
# Fillers carry only the rails. Decaps are left out, since their metal can break spacing to the
# wires already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# final checks
check_placement -verbose
drt::check_drc -output_file $reports/drc.rpt
set report [open $reports/drc.rpt]
set markers [llength [lsearch -all -regexp [split [read $report] \n] {^\s*violation type}]]
close $report
puts "finish: $markers router markers"
report_design_area

# the DEF and database are written before extraction, which drops the router's patches
write_db [stage_file finish odb]
write_def [stage_file finish def]

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/height_engine.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/height_engine.spef
}
foreach corner {slow fast} {
  foreach check {max min} {
    puts [format "finish: %s %s worst slack %.2f ps, total negative slack %.2f ps" $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -$check -scene $corner] \
      [sta::total_negative_slack -$check -scene $corner]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $reports/worst_paths_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $reports/worst_hold_paths_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack > $reports/worst_hold_paths_slow.rpt
report_clock_latency -clocks clk -scenes slow
