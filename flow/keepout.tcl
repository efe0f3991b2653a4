# Keep-out for the chip's process and temperature monitor, at the northeast corner

source [file join [file dirname [info script]] load.tcl]

open_stage pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keepout_left [expr {[$die xMax] - [dbu $KEEPOUT_SIZE]}]
set keepout_bottom [expr {[$die yMax] - [dbu $KEEPOUT_SIZE]}]
set keepout_right [$die xMax]
set keepout_top [$die yMax]

# No cells
create_blockage -region [list [microns $keepout_left] [microns $keepout_bottom] \
    [microns $keepout_right] [microns $keepout_top]]

# No met1 to met4 shapes
foreach name $KEEPOUT_LAYERS {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        $keepout_left $keepout_bottom $keepout_right $keepout_top
}

# Rows end at the keep-out
# The rails follow the rows, so a row that runs into the square is cut back
# to whole sites west of it, KEEPOUT_ROW_GAP short of it, and no met1 rail is
# drawn inside.
set row_end [expr {$keepout_left - [dbu $KEEPOUT_ROW_GAP]}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $row_end} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
    incr cut
}
puts "keepout: $cut rows cut at x [microns $keepout_left] um"

save_stage keepout
