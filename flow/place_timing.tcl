source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file place odb]
tee -variable sdc_messages [list read_sdc $func_sdc]
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "place_timing: $func_sdc matches nothing in: $unmatched"
}
source $platform_dir/setRC.tcl

# constraint gaps: unconstrained endpoints, ports without delays, unclocked registers, loops
set reports [file dirname [stage_file place_timing odb]]
tee -quiet -variable constraint_gaps {check_setup -verbose}
if {[string trim $constraint_gaps] ne ""} {
  set report [open $reports/check_setup.rpt w]
  puts $report $constraint_gaps
  close $report
  puts [join [lsearch -all -inline -regexp [split $constraint_gaps \n] {^\S}] \n]
  error "place_timing: the func constraints leave gaps, see $reports/check_setup.rpt"
}

# slow corner with 5% on-chip variation
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $reports/worst_hold_paths.rpt
report_design_area
report_cell_usage -verbose > $reports/cell_usage.rpt
puts "place_timing: worst paths in $reports/worst_paths.rpt"

# picture, drawn by openroad from the placed DEF; the supply wires are dropped there so that the cells show
set image [file normalize $reports/height_engine_place.png]
set picture $reports/picture.tcl
set script [open $picture w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $script [list read_lef $lef]
}
puts $script [list read_def [file normalize [stage_file place def]]]
puts $script {foreach net [[ord::get_db_block] getNets] {foreach wire [$net getSWires] {odb::dbSWire_destroy $wire}}}
puts $script [list save_image -resolution 0.25 $image]
close $script
set ::env(QT_QPA_PLATFORM) offscreen
file delete -force $image
if {[catch {exec openroad -no_init -no_splash -exit $picture >& $reports/picture.log} message]} {
  puts "place_timing: no picture, $message"
} elseif {![file exists $image]} {
  puts "place_timing: no picture, see $reports/picture.log"
} else {
  puts "place_timing: picture $image"
}

write_db [stage_file place_timing odb]
