source [file dirname [info script]]/settings.tcl

read_db $::env(STAGE_DB)
set views_dir $::env(VIEWS_DIR)

# cells without logic stay in the netlist with supplies only
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views_dir/$top_module.v
write_verilog -include_pwr_gnd $views_dir/${top_module}_power.v
