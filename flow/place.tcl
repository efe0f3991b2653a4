# Global placement

source [file join [file dirname [info script]] load.tcl]

open_stage regions

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Channels around the macros
# Partial blockages cap the logic at CHANNEL_DENSITY percent in every channel
# between two facing macros, in the squares where those channels cross, and
# between a macro and the core edge where that gap is at most
# CHANNEL_EDGE_GAP, so that the macros' pins keep their tracks. The logic
# that the channels cannot take goes to the open floor.
proc box_is_free {box macros} {
    lassign $box left bottom right top
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[microns [$macro_box xMin]] < $right && [microns [$macro_box xMax]] > $left
            && [microns [$macro_box yMin]] < $top && [microns [$macro_box yMax]] > $bottom} {
            return 0
        }
    }
    return 1
}

set channel_blockages {}
if {$CHANNEL_DENSITY > 0} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]

    # Facing macros, the nearest across each gap
    set boxes {}
    foreach low $macros {
        set low_box [$low getBBox]
        foreach high $macros {
            set high_box [$high getBBox]
            foreach {axis across} {y x x y} {
                set gap_low [microns [$low_box ${axis}Max]]
                set gap_high [microns [$high_box ${axis}Min]]
                set from [microns [expr {max([$low_box ${across}Min], [$high_box ${across}Min])}]]
                set to [microns [expr {min([$low_box ${across}Max], [$high_box ${across}Max])}]]
                if {$gap_high <= $gap_low || $to <= $from} {
                    continue
                }
                if {$axis eq "y"} {
                    set box [list $from $gap_low $to $gap_high]
                } else {
                    set box [list $gap_low $from $gap_high $to]
                }
                if {[box_is_free $box $macros]} {
                    lappend boxes [list $axis $box]
                }
            }
        }
    }

    # Crossings: the square between two channel pieces that run the same way
    # and follow each other across a gap no wider than a channel
    set crossings {}
    foreach first $boxes {
        lassign $first axis first_box
        foreach second $boxes {
            lassign $second second_axis second_box
            if {$second_axis ne $axis} {
                continue
            }
            lassign $first_box left bottom right top
            lassign $second_box other_left other_bottom other_right other_top
            if {$axis eq "y"} {
                set box [list $right [expr {max($bottom, $other_bottom)}] $other_left [expr {min($top, $other_top)}]]
            } else {
                set box [list [expr {max($left, $other_left)}] $top [expr {min($right, $other_right)}] $other_bottom]
            }
            lassign $box cross_left cross_bottom cross_right cross_top
            if {$cross_right > $cross_left && $cross_top > $cross_bottom
                && $cross_right - $cross_left <= $CHANNEL_EDGE_GAP && $cross_top - $cross_bottom <= $CHANNEL_EDGE_GAP
                && [box_is_free $box $macros]} {
                lappend crossings [list $axis $box]
            }
        }
    }

    # Gaps between a macro and the core edge
    set edges {}
    set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        lassign [list [microns [$macro_box xMin]] [microns [$macro_box yMin]] [microns [$macro_box xMax]] \
            [microns [$macro_box yMax]]] left bottom right top
        lassign $core_box core_left core_bottom core_right core_top
        foreach box [list [list $left $core_bottom $right $bottom] [list $left $top $right $core_top] \
                [list $core_left $bottom $left $top] [list $right $bottom $core_right $top]] {
            lassign $box box_left box_bottom box_right box_top
            if {$box_right - $box_left > 0 && $box_top - $box_bottom > 0
                && min($box_right - $box_left, $box_top - $box_bottom) <= $CHANNEL_EDGE_GAP
                && [box_is_free $box $macros]} {
                lappend edges [list edge $box]
            }
        }
    }

    set regions [lsort -unique [lmap entry [concat $boxes $crossings $edges] {lindex $entry 1}]]
    foreach region $regions {
        lappend channel_blockages [create_blockage -region $region -max_density $CHANNEL_DENSITY]
        puts [format "place: channel %.1f %.1f %.1f %.1f um at %d%%" {*}$region $CHANNEL_DENSITY]
    }
    puts "place: [llength $channel_blockages] channel caps"
}

# Timing-driven placement buffers and sizes the netlist in its passes unless
# PLACE_TIMING_REPAIR is 0, when the nets are only weighted by slack and the
# electrical repair of detailed placement buffers on the settled placement.
set placement_options {}
if {!$PLACE_TIMING_REPAIR} {
    lappend placement_options -keep_resize_below_overflow 0
}
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY {*}$placement_options

# The channel caps serve global placement only. The legalizer counts the tap
# cells under them as misplaced, so they go before the database is saved.
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

save_stage place
write_def $::env(RESULTS_DIR)/place.def
