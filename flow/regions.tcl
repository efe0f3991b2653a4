# Placement regions for the late change (the loop filter and the AXI registers),
# and a fence for the tracking sample path where a configuration asks for one

source [file join [file dirname [info script]] load.tcl]

open_stage scan_swap

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# A fence sized for its members and spares at REGION_DENSITY, snapped to
# rows and sites. Cells outside the group stay out of it.
proc make_region {name insts left bottom width} {
    global REGION_DENSITY
    set block [ord::get_db_block]
    set height [expr {[cell_area $insts] / $REGION_DENSITY / $width}]
    set left [expr {round($left / 0.46) * 0.46}]
    set bottom [expr {round($bottom / 2.72) * 2.72}]
    set top [expr {$bottom + ceil($height / 2.72) * 2.72}]
    set right [expr {$left + ceil($width / 0.46) * 0.46}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "regions: %s %.1f %.1f %.1f %.1f um, %d cells" $name $left $bottom $right $top [llength $insts]]
    return [list $left $bottom $right $top]
}

if {$ECO_REGIONS} {
    # Loop filter
    # A square in the tracking area just below the keep-out, holding the NCO
    # frequency and rate registers, the rate adder and the loop filter.
    set loop_cells [instances_matching $LOOP_FILTER_PATTERNS]
    if {[llength $loop_cells] == 0} {
        error "regions: no cell matches $LOOP_FILTER_PATTERNS"
    }
    lappend loop_cells {*}[add_spares spare_loop_filter $SPARE_CELLS]
    set loop_side [expr {sqrt([cell_area $loop_cells] / $REGION_DENSITY)}]
    set keepout_left [expr {[microns [$die xMax]] - $KEEPOUT_SIZE}]
    set keepout_bottom [expr {[microns [$die yMax]] - $KEEPOUT_SIZE}]
    set loop_left [expr {min($keepout_left, [microns [$core xMax]] - $loop_side - $MACRO_CHANNEL)}]
    make_region loop_filter $loop_cells $loop_left [expr {$keepout_bottom - 20 - $loop_side}] $loop_side

    # AXI registers
    # A strip three times as wide as high on the core's south edge, centred over
    # the AXI pins.
    set axi_cells [instances_matching $AXI_REGISTER_PATTERNS]
    if {[llength $axi_cells] == 0} {
        error "regions: no cell matches $AXI_REGISTER_PATTERNS"
    }
    lappend axi_cells {*}[add_spares spare_axi $SPARE_CELLS]
    set axi_width [expr {sqrt(3.0 * [cell_area $axi_cells] / $REGION_DENSITY)}]
    set middle [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2.0}]
    make_region axi_registers $axi_cells [expr {$middle - $axi_width / 2}] [microns [$core yMin]] $axi_width
}

# Tracking sample path
# Where patterns are given, those cells are fenced into the open floor east of
# the macros and below the keep-out, so that they stay out of the channels.
if {[llength $TRACKING_FENCE_PATTERNS] > 0} {
    set track_cells [instances_matching $TRACKING_FENCE_PATTERNS]
    if {[llength $track_cells] == 0} {
        error "regions: no cell matches $TRACKING_FENCE_PATTERNS"
    }
    set macro_right [microns [$core xMin]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_right [expr {max($macro_right, [microns [[$inst getBBox] xMax]])}]
        }
    }
    set left [expr {ceil(($macro_right + $MACRO_CHANNEL) / 0.46) * 0.46}]
    set right [microns [$core xMax]]
    set bottom [microns [$core yMin]]
    set top [expr {floor(([microns [$die yMax]] - $KEEPOUT_SIZE - 20 - [microns [$core yMin]]) / 2.72) * 2.72 + [microns [$core yMin]]}]
    set region [odb::dbRegion_create $block tracking_path]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
    set group [odb::dbGroup_create $region tracking_path]
    foreach inst $track_cells {
        $group addInst $inst
    }
    puts [format "regions: tracking_path %.1f %.1f %.1f %.1f um, %d cells, %.0f%% of it" $left $bottom $right $top \
        [llength $track_cells] [expr {100.0 * [cell_area $track_cells] / (($right - $left) * ($top - $bottom))}]]
}

global_connect

save_stage regions
