# Port buffers, electrical repair and legal placement

source [file join [file dirname [info script]] load.tcl]

open_stage scan_stitch

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Repair
# Setup is repaired here already, because the placement target for slack is
# judged before the clock tree is built.
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0.1

# Region members
# Repair adds buffers to the group of the cells that they serve and moves
# some of the units' own drivers out towards long loads, while the
# legalizer keeps members inside a fence and everything else outside. So
# membership is set again by place: every cell that repair left inside a
# fence joins its group, and every member that it left outside leaves.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set joined 0
    set left {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
        set member [expr {[$inst getGroup] eq $group}]
        if {$inside && !$member && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr joined
        } elseif {!$inside && $member} {
            $group removeInst $inst
            if {[$inst getSourceType] ne "TIMING"} {
                lappend left [$inst getName]
            }
        }
    }
    puts "detail_place: [$group getName] gains $joined cells that repair placed inside"
    puts "detail_place: [$group getName] loses [llength $left] of its own cells that repair moved out"
    foreach name $left {
        puts "detail_place:   $name"
    }
}

# Legal placement
# conb_1 next to some cells breaks npc.2, so tie cells keep a site clear on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage detail_place
write_def $::env(RESULTS_DIR)/detail_place.def
write_verilog $::env(RESULTS_DIR)/detail_place.v
