# Release 1.2 analysis: the flow's timing of release 1.1's final database, cell by cell and end by end, on
# the flow's own extraction, for the power analysis (eco/power_analysis.py).
source flow/settings.tcl
source [file dirname [info script]]/power_common.tcl
set_thread_count $thread_count

set start_db $::env(POWER_START_DB)
set output_dir $::env(POWER_OUTPUT)
file mkdir $output_dir

load_three_corners $start_db
extract_all $output_dir/start.spef

set clock_insts [clock_network_insts]
set cells [open $output_dir/cells.tsv w]
puts $cells "instance\tmaster\tflavour\tclock_tree\tsetup_ps\thold_ps"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_physical_only $master] || [$inst isBlock]} {
    continue
  }
  lassign [pin_slacks $inst] setup hold
  puts $cells [join [list [$inst getName] $master [cell_flavour $master] [dict exists $clock_insts [$inst getName]] \
    [format %.2f $setup] [format %.2f $hold]] \t]
}
close $cells

# every end's worst slack: setup at each corner, hold at the slow and the fast one
set ends [open $output_dir/ends.tsv w]
puts $ends "end\tcheck\tcorner\tslack_ps"
foreach {check corner} {max slow max typical max fast min slow min fast} {
  dict for {pin slack} [end_slacks $check $corner] {
    puts $ends [join [list $pin $check $corner [format %.3f $slack]] \t]
  }
}
close $ends
foreach corner {slow typical fast} {
  puts [format "power_analysis: %s setup %.2f ps, hold %.2f ps" $corner [sta::worst_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
puts "power_analysis: [dict size $clock_insts] clock network cells"
