# Repair of a routed design on extracted parasitics, for the ECO stage (flow/eco.tcl).
# laypnr's repair_routed_timing extracts, repairs setup and hold on the corners loaded, legalizes, routes
# the touched nets incrementally, extracts again and takes back a round that made timing worse.
# -hold_missed_only pads only the ends under the hold margin, so that an ECO adds no cell at ends that
# already meet it; -skip_layers leaves the layers of long nets as routed.
# scan_en's tree is repaired first, in a round with scan_en free that repairs limits alone: held
# constant in both modes, the tree's slew is hidden from the timing repair (-setup_margin far below any
# slack and -skip_hold leave timing as it is).
proc eco_repair {rules setup_margin hold_margin} {
  unset_case_analysis [get_ports scan_en]
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_routed_timing -setup_margin -10000 -skip_hold -extract_args [list -ext_model_file $rules] -skip_layers
    puts "eco: scan_en free: [sta::max_slew_violation_count] slew and\
      [sta::max_capacitance_violation_count] capacitance misses after its round"
  }
  set_case_analysis 0 [get_ports scan_en]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only} -skip_layers
}
