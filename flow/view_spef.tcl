source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $::env(STAGE_DB)
set views_dir $::env(VIEWS_DIR)

# extraction drops the router's patches, so the layout is written first
write_db $views_dir/$top_module.odb
write_def $views_dir/$top_module.def

# The platform's rules hold one model, so every corner gets the same extraction.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
foreach corner {ss tt ff} {
  write_spef $views_dir/${top_module}_$corner.spef
}
