source [file join [file dirname [info script]] .. flow settings.tcl]

# insertion delay and skew of the pixel clock at the slow corner, over every register and memory clock pin
set clock_name clk
set insertion_limit 350.0
set skew_limit 80.0
set stage [expr {[info exists ::env(CLOCK_FIGURES_STAGE)] ? $::env(CLOCK_FIGURES_STAGE) : "finish"}]

read_libraries
read_db [stage_file $stage odb]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
if {$stage in {route_detail finish}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [file dirname [stage_file $stage odb]] clock_figures.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# sinks: clock pins of registers and memories, clock gates left out since they pass the tree on
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      lappend sinks [get_pins [$iterm getName]]
    }
  }
}

proc arrivals {sinks clock_name} {
  set found {}
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found [list $early $late [get_full_name $pin]]
    }
  }
  return $found
}

# with the constraints' derates, early against late
set derated [arrivals $sinks $clock_name]
set earliest [lindex [lsort -real -index 0 $derated] 0]
set latest [lindex [lsort -real -index 1 $derated] end]
puts [format "clock_figures: %s with derates: %d sinks, earliest %.1f ps (%s), latest %.1f ps (%s), spread %.1f ps" \
  $clock_name [llength $derated] [lindex $earliest 0] [lindex $earliest 2] [lindex $latest 1] [lindex $latest 2] \
  [expr {[lindex $latest 1] - [lindex $earliest 0]}]]

# the figures, on the slow corner's own delays
unset_timing_derate
set nominal [arrivals $sinks $clock_name]
set sorted [lsort -real -index 1 $nominal]
set first [lindex $sorted 0]
set last [lindex $sorted end]
set insertion [lindex $last 1]
set skew [expr {[lindex $last 1] - [lindex $first 1]}]
set memory_pins [lsearch -all -inline -regexp $nominal {memory/}]
puts [format "clock_figures: %s: %d sinks, %d of them memory clock pins" $clock_name [llength $nominal] [llength $memory_pins]]
puts [format "clock_figures: earliest %.1f ps at %s, latest %.1f ps at %s" [lindex $first 1] [lindex $first 2] \
  $insertion [lindex $last 2]]
foreach entry [lsort -index 2 $memory_pins] {
  puts [format "clock_figures:   %s %.1f ps" [lindex $entry 2] [lindex $entry 1]]
}
puts [format "FIGURE clock insertion delay: %.1f ps (limit %.0f)" $insertion $insertion_limit]
puts [format "FIGURE clock skew: %.1f ps (limit %.0f)" $skew $skew_limit]

if {[llength $nominal] == 0 || [llength $memory_pins] == 0 || $insertion > $insertion_limit || $skew > $skew_limit} {
  puts "clock_figures: miss"
  exit 1
}
