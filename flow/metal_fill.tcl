# Metal fill of the core for the late changes, over the same two areas as in
# the base: west of the keep-out, and the strip below it

proc fill_core_metal {} {
    global KEEPOUT_SIZE
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set keepout_left [microns [expr {[$die xMax] - [dbu $KEEPOUT_SIZE]}]]
    set keepout_bottom [microns [expr {[$die yMax] - [dbu $KEEPOUT_SIZE]}]]
    density_fill -rules $::env(PLATFORM_DIR)/fill.json \
        -area [list [microns [$core xMin]] [microns [$core yMin]] $keepout_left [microns [$core yMax]]]
    density_fill -rules $::env(PLATFORM_DIR)/fill.json \
        -area [list $keepout_left [microns [$core yMin]] [microns [$core xMax]] $keepout_bottom]
}
