# Filler cells in the gaps of the rows, metal fill on met2 to met5

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
# The routed database, or its closure where the flow has that stage
open_stage $::env(ROUTED_STAGE) -corners both

set block [ord::get_db_block]

filler_placement $FILL_CELLS
check_placement -verbose

# Metal fill
# density_fill does not heed the keep-out's obstructions, so the core is
# filled as two rectangles that leave the keep-out square out: the part
# west of it, and the strip below it.
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout_left [microns [expr {[$die xMax] - [dbu $KEEPOUT_SIZE]}]]
set keepout_bottom [microns [expr {[$die yMax] - [dbu $KEEPOUT_SIZE]}]]
density_fill -rules $::env(PLATFORM_DIR)/fill.json \
    -area [list [microns [$core xMin]] [microns [$core yMin]] $keepout_left [microns [$core yMax]]]
density_fill -rules $::env(PLATFORM_DIR)/fill.json \
    -area [list $keepout_left [microns [$core yMin]] [microns [$core xMax]] $keepout_bottom]

global_connect
save_stage fill
write_def $::env(RESULTS_DIR)/fill.def
