source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# slow and fast corners, for repair
define_corners slow fast
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db [stage_file cts odb]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set trunk_layers {M5 M7}
# Clock nets that reach no register or memory clock pin, the trunks, are held to the trunk layers.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
pad_wide_cells

# trunk nets of both clocks
# The clock layer range passes over nets that reach a clock pin, those into the clock gates too, and a
# short trunk hop can leave its guides for M3. The trunks down to the last buffer or gate are listed, so
# that the routing hook holds each of them to the trunk layers.
set block [ord::get_db_block]
set clock_nets {}
set trunk_nets {}
set pending [lmap port {clk ring_clk} { $block findNet $port }]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $clock_nets $net] >= 0} {
    continue
  }
  lappend clock_nets $net
  set outputs {}
  set reaches_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set gate_output [[$iterm getInst] findITerm GCLK]
    if {![$master isBlock] && ([regexp {^(BUF|INV|CKINV|HB)} [$master getName]] || $gate_output ne "NULL")} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
    } else {
      set reaches_sink 1
    }
  }
  if {!$reaches_sink} {
    lappend trunk_nets [$net getName]
  }
  lappend pending {*}$outputs
}
puts "route_global: [llength $trunk_nets] trunk nets of [llength $clock_nets] clock nets"
if {[info exists ::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}

set reports [file dirname [stage_file route_global odb]]

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair on the global routes at both corners, with the memories' extra hold uncertainty
set memory_hold_uncertainty 30
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set_clock_uncertainty -hold $memory_hold_uncertainty [get_pins [$iterm getName]]
      }
    }
  }
}
set setup_margin 5
set hold_margin 20
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack > $reports/worst_paths_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack > $reports/worst_hold_paths_fast.rpt
report_clock_latency -clocks clk -scenes slow
report_design_area

write_db [stage_file route_global odb]
write_def [stage_file route_global def]
