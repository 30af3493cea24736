# Repair of a routed design on extracted parasitics, for the ECO stage (flow/eco.tcl).
# laypnr's repair_routed_timing extracts, repairs setup and hold on the corners loaded, legalizes, routes
# the touched nets incrementally, extracts again and takes back a round that made timing worse.
# -hold_missed_only pads only the ends under the hold margin, so that an ECO adds no cell at ends that
# already meet it; -skip_layers leaves the layers of long nets as routed.
proc eco_repair {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only} -skip_layers
}
