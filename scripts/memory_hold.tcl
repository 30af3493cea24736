# hold at every memory input pin at the fast corner, on given parasitics, against a margin
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_db $::env(MEMORY_HOLD_DB)
set spef $::env(MEMORY_HOLD_SPEF)
set margin $::env(MEMORY_HOLD_MARGIN)
set report_file $::env(MEMORY_HOLD_REPORT)
# pins that must be among the timed ones, such as a pin that a change took off its tie
set required [expr {[info exists ::env(MEMORY_HOLD_PINS)] ? $::env(MEMORY_HOLD_PINS) : ""}]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty [string map {_SS_ _FF_} $lib]
}
read_db $layout_db
set ::clock_tree_built 1
read_sdc $func_sdc
if {![file exists $spef]} {
  puts "memory_hold: no parasitics $spef"
  exit 1
}
read_spef $spef

# pins held by tie cells carry no hold check
set pins {}
set tied {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$iterm getName]]
    set driver_masters {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend driver_masters [[[$other getInst] getMaster] getName]
      }
    }
    if {[llength $driver_masters] == 1 && [regexp {^TIE(HI|LO)} [lindex $driver_masters 0]]} {
      lappend tied $name
    } else {
      lappend pins $name
    }
  }
}

set rows {}
set unchecked {}
foreach name $pins {
  set pin [get_pins -quiet $name]
  set slack [expr {[llength $pin] == 1 ? [get_property $pin slack_min] : ""}]
  if {![string is double -strict $slack] || $slack > 1e6} {
    lappend unchecked $name
  } else {
    lappend rows [list $name $slack]
  }
}
set rows [lsort -real -index 1 $rows]

set table [open $report_file w]
puts $table "pin\thold_slack_ps"
foreach row $rows {
  puts $table [join $row \t]
}
close $table

set missing {}
foreach name $required {
  set row [lsearch -inline -index 0 -exact $rows $name]
  if {$row eq ""} {
    lappend missing $name
    puts "memory_hold:   $name is not among the timed pins"
  } else {
    puts [format "memory_hold:   %s %.2f ps (named)" {*}$row]
  }
}

set misses [lsearch -all -inline -regexp [lmap row $rows { expr {[lindex $row 1] < $margin ? [lindex $row 0] : ""} }] {.}]
puts [format "memory_hold: %d memory input pins timed at FF, %d tied, %d unchecked, margin %.1f ps" \
  [llength $rows] [llength $tied] [llength $unchecked] $margin]
foreach row [lrange $rows 0 4] {
  puts [format "memory_hold:   %s %.2f ps" {*}$row]
}
foreach name $unchecked {
  puts "memory_hold:   no hold check at $name"
}
if {![llength $rows] || [llength $unchecked] || [llength $misses] || [llength $missing]} {
  puts "memory_hold: miss ([llength $misses] pins under the margin)"
  exit 1
}
puts "memory_hold: every memory input pin meets the margin"
