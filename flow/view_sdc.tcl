source [file dirname [info script]]/settings.tcl

read_libraries
read_db $::env(STAGE_DB)

set mode $::env(MODE)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc constraints/$mode.sdc
write_sdc $::env(VIEWS_DIR)/${top_module}_$mode.sdc
