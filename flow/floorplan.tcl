# Die, core and rows sized from the synthesized netlist, or kept at a frozen outline

source [file join [file dirname [info script]] load.tcl]

read_layout_views
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $DESIGN_NAME
read_constraints $::env(SDC_FILE)
check_constraints

# Scan-inserted cell area
# Flip-flops are counted at the area of the scan flip-flops that replace
# them after the floorplan, so the outline does not move when scan goes in.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# Core and die
# The core is a 3:2 rectangle whose area puts the scan-inserted cells and the
# macros at the starting utilization. Rows and sites are whole, so the core
# is rounded up to them and the utilization ends slightly below the target.
foreach lib [$db getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set rows [expr {int(ceil(sqrt($core_area * $CORE_ASPECT_RATIO) / $row_height))}]
set sites [expr {int(ceil($rows * $row_height / $CORE_ASPECT_RATIO / $site_width))}]
if {[llength $FROZEN_CORE] == 2} {
    lassign $FROZEN_CORE rows sites
}
initialize_rows $rows $sites $CORE_MARGIN $PLACE_SITE
source $::env(PLATFORM_DIR)/make_tracks.tcl
align_tracks_to_core

set core [[ord::get_db_block] getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d flip-flops, scan-inserted cell area %.0f um2, macro area %.0f um2" \
    $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um (ratio %.4f), utilization %.2f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] $utilization]

save_stage floorplan
