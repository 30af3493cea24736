# setup of a routed layout at SS on sign-off's parasitics, under given constraints, end by end and by unit
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set layout_db $::env(ANALYSIS_DB)
set spef $::env(ANALYSIS_SPEF)
set sdc $::env(ANALYSIS_SDC)
set report_file $::env(ANALYSIS_REPORT)
set window [expr {[info exists ::env(ANALYSIS_WINDOW)] ? $::env(ANALYSIS_WINDOW) : 250}]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $layout_db
set ::clock_tree_built 1
read_sdc $sdc
if {![file exists $spef]} {
  puts "period_analysis: no parasitics $spef"
  exit 1
}
read_spef $spef
puts "period_analysis: clk period [get_property [get_clocks clk] period] ps from $sdc"

# every setup end under the window, with its start
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window \
    -format end -digits 2
}
set report [open $report_file w]
puts $report "# setup ends under $window ps at SS, clk period [get_property [get_clocks clk] period] ps, $layout_db"
puts $report "endpoint\tslack_ps"
set ends 0
set misses 0
set worst ""
set units [dict create]
set worst_end [dict create]
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 5 || [lindex $words end] ni {(MET) (VIOLATED)}
      || ![string is double -strict [lindex $words end-1]]} {
    continue
  }
  set endpoint [lindex $words 0]
  set slack [lindex $words end-1]
  puts $report "$endpoint\t$slack"
  incr ends
  if {$slack < 0} {
    incr misses
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  set parts [split [string map {\\ {}} $endpoint] .]
  set unit [lindex $parts 0]
  if {[llength $parts] > 2 && [string match {[ug][_e]*} [lindex $parts 1]]} {
    set unit [join [lrange $parts 0 1] .]
  }
  if {[string first / $unit] >= 0 || $unit eq $endpoint} {
    set unit ports
  }
  dict lappend units $unit $slack
  if {![dict exists $worst_end $unit] || $slack < [lindex [dict get $worst_end $unit] 1]} {
    dict set worst_end $unit [list $endpoint $slack]
  }
}
close $report
if {$ends == 0} {
  puts "period_analysis: no end under $window ps was read from the report"
  exit 1
}
dict for {unit slacks} $units {
  set below 0
  foreach slack $slacks {
    if {$slack < 0} {
      incr below
    }
  }
  puts [format "period_analysis: unit %-12s %5d ends under %d ps, %5d missing, worst %8.2f ps" $unit \
    [llength $slacks] $window $below [tcl::mathfunc::min {*}$slacks]]
}
puts "period_analysis: $ends ends under $window ps, $misses missing, worst $worst ps"

# the worst path of each unit that misses
dict for {unit end} $worst_end {
  lassign $end endpoint slack
  if {$slack >= 0} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $endpoint]
  set pin [get_pins -quiet $pattern]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  if {$pin eq ""} {
    puts "period_analysis: cannot find the end $endpoint"
    exit 1
  }
  with_output_to_variable path {
    report_checks -path_delay max -to $pin -format full_clock_expanded -digits 2 -fields {fanout cap slew}
  }
  set out [open [file rootname $report_file]_$unit.rpt w]
  puts $out $path
  close $out
}

# the worst path from each input port named
if {[info exists ::env(ANALYSIS_FROM)]} {
  foreach name $::env(ANALYSIS_FROM) {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      puts "period_analysis: no port $name"
      exit 1
    }
    with_output_to_variable path {
      report_checks -path_delay max -from $port -format full_clock_expanded -digits 2 -fields {fanout cap slew}
    }
    set out [open [file rootname $report_file]_from_$name.rpt w]
    puts $out $path
    close $out
    regexp {(-?[0-9.]+)\s+slack} $path -> slack
    puts "period_analysis: worst path from $name, slack $slack ps"
  }
}
