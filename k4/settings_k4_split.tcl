# the arrangement compared with the derivative's at placement: the free width split between a west and an
# east column, the line buffers then in a step above the west end of the memory row
source [file join [file dirname [info script]] settings_k4.tcl]
set memory_row_east_inset 21.8
