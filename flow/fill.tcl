# Filler cells in the gaps of the rows

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
open_stage detail_route -corners both

filler_placement $FILL_CELLS
check_placement -verbose

global_connect
save_stage fill
write_def $::env(RESULTS_DIR)/fill.def
