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
apply_dont_use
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

# overflow figures from the router's messages: tracks and gcell edges of the first routes, the rounds of
# congestion repair, and the tracks of overflow in the final congestion report
proc overflow_figures {text} {
  set first ""
  set rounds 0
  foreach line [split $text \n] {
    if {[regexp {Overflow of the first routes: (\d+) tracks on (\d+) gcell edges} $line -> tracks edges]} {
      set first [list $tracks $edges]
    } elseif {[regexp {Start extra iteration (\d+)/} $line -> round]} {
      set rounds $round
    }
  }
  if {![regexp {Final congestion report(.*)$} $text -> report]} {
    error "route_global: the router printed no final congestion report"
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $report -> horizontal vertical total]} {
    error "route_global: the final congestion report has no total line"
  }
  if {$first eq ""} {
    set first {0 0}
  }
  return [list $first $rounds $total]
}

# The crowded gcell edges of each round are written as they stand, for the congestion map of the record.
tee -variable first_route [list global_route -congestion_report_file $reports/congestion.rpt \
  -congestion_report_iter_step 1 -verbose]
lassign [overflow_figures $first_route] first rounds final
puts "route_global: first routes [lindex $first 0] tracks of overflow on [lindex $first 1] gcell edges,\
  $final tracks after $rounds rounds of congestion repair"
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair on the global routes at both corners
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_route
if {$hold_margin_route ne "none"} {
  allow_hold_cells
  apply_memory_hold_target $hold_margin_route
  repair_timing -hold -hold_margin $hold_margin_route
}
detailed_placement
global_route -end_incremental

# The routes after repair are made anew and their overflow counted, so that detailed routing starts only
# from routes without overflow; the router stops with an error where overflow remains.
tee -variable final_route [list global_route -congestion_report_file $reports/congestion_final.rpt -verbose]
lassign [overflow_figures $final_route] first rounds final
puts "route_global: after repair, first routes [lindex $first 0] tracks on [lindex $first 1] gcell edges,\
  $final tracks after $rounds rounds of congestion repair"
if {$final != 0} {
  error "route_global: $final tracks of overflow remain"
}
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
