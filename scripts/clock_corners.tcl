# Clock insertion delay and skew of both clocks at one corner, for the integration notes.
# Environment: CORNER (ss, tt or ff), CLOCK_SPEF (the routed block's parasitics, as make views writes them).
# One corner is loaded in each session, so that no figure takes another corner's delays. The figures are
# the corner's own delays without derates or uncertainty, at every register and memory clock pin (clock
# gates pass the tree on and are left out). Fails when a clock reaches no sink.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }] $macro_libs] {
  read_liberty $lib
}
read_db [stage_file finish odb]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
read_spef $::env(CLOCK_SPEF)
unset_timing_derate

foreach clock_name {clk ring_clk} {
  set arrivals {}
  set memories 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      with_output_to_variable text {report_arrival -digits 3 $pin}
      if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend arrivals $late
        if {[[$inst getMaster] isBlock]} {
          incr memories
        }
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock_corners: $clock_name reaches no sink at $corner"
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  puts [format "clock_corners: %s %s: %d sinks (%d memory pins), insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    [string toupper $corner] $clock_name [llength $arrivals] $memories [lindex $sorted 0] \
    [expr {$sum / [llength $arrivals]}] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
