# Floorplan and scan targets on the placed design (read from its DEF)

source flow/settings.tcl

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc verdict {name pass detail} {
    global failures
    if {!$pass} {
        incr failures
    }
    puts [format "%-4s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
}

proc overlaps {box left bottom right top} {
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

# Segments of a routed net's wire, as layer name and box
proc wire_segments {wire} {
    set segments {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend segments [list [[$shape getTechLayer] getName] [$shape getBox]]
            }
        }
    }
    return $segments
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($die_ratio - 1.5) < 0.005 && abs($core_ratio - 1.5) < 0.005}] \
    [format "die %.1f x %.1f um (%.4f), core %.1f x %.1f um (%.4f), 3:2 wanted" \
        [microns [$die dx]] [microns [$die dy]] $die_ratio [microns [$core dx]] [microns [$core dy]] $core_ratio]

# Starting utilization
# The synthesized netlist, with every flip-flop at the area of its scan
# twin, and the macros over the core.
set cell_area 0.0
set netlist [open $::env(SYNTH_NETLIST)]
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s+(sky130_fd_sc_hd__\S+)\s} $line -> master_name]} {
        if {[regsub {^sky130_fd_sc_hd__(e?)df} $master_name {sky130_fd_sc_hd__s\1df} twin]} {
            set master_name $twin
        }
        set master [$db findMaster $master_name]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $netlist
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[llength $FROZEN_CORE] == 2} {
    # A frozen outline holds the cells of its RTL freeze at the target, and
    # later cells start it above that
    # rows are cut around the macros, so the core is counted in row heights
    # and site widths
    set site [[lindex [$block getRows] 0] getSite]
    set rows [expr {round(double([$core dy]) / [$site getHeight])}]
    set sites [expr {round(double([$core dx]) / [$site getWidth])}]
    verdict outline_frozen [expr {$rows == [lindex $FROZEN_CORE 0] && $sites == [lindex $FROZEN_CORE 1]}] \
        [format "%d rows of %d sites, %d of %d frozen" $rows $sites {*}$FROZEN_CORE]
    puts [format "     utilization %.2f%% of the frozen core (%.0f um2 of cells with scan, %.0f um2 of macros), %d%% at the freeze" \
        $utilization $cell_area $macro_area $CORE_UTILIZATION]
} else {
    verdict utilization [expr {$utilization <= $CORE_UTILIZATION && $utilization > $CORE_UTILIZATION - 0.5}] \
        [format "%.2f%% of the core (%.0f um2 of cells with scan, %.0f um2 of macros), %d%% wanted" \
            $utilization $cell_area $macro_area $CORE_UTILIZATION]
}

# Keep-out
set keepout [list [expr {[$die xMax] - [ord::microns_to_dbu $KEEPOUT_SIZE]}] \
    [expr {[$die yMax] - [ord::microns_to_dbu $KEEPOUT_SIZE]}] [$die xMax] [$die yMax]]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        lappend intruders [plain [$inst getName]]
    }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in the [format %.0f $KEEPOUT_SIZE] um square [lrange $intruders 0 4]"

set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $KEEPOUT_LAYERS && [overlaps $box {*}$keepout]} {
                incr shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach segment [wire_segments $wire] {
            lassign $segment layer_name box
            if {$layer_name in $KEEPOUT_LAYERS && [overlaps $box {*}$keepout]} {
                incr shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$keepout]} {
                incr shapes
            }
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
            && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set unblocked {}
foreach layer $KEEPOUT_LAYERS {
    if {$layer ni $blocked} {
        lappend unblocked $layer
    }
}
verdict keepout_metal [expr {$shapes == 0 && [llength $unblocked] == 0}] \
    "$shapes shapes or pins on [join $KEEPOUT_LAYERS {, }] inside, routing blockage missing on {$unblocked}"

set rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
        incr rows
    }
}
verdict keepout_rows [expr {$rows == 0}] "$rows rows reach into it"

# Pin sides
set sides {ddc_* left dem_* right s_axi_* bottom {clk_* rst_* test_mode scan_* irq} top}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {patterns side} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set found [expr {
        [$box xMin] <= [$die xMin] ? "left" :
        [$box xMax] >= [$die xMax] ? "right" :
        [$box yMin] <= [$die yMin] ? "bottom" :
        [$box yMax] >= [$die yMax] ? "top" : "inside"}]
    if {$found ne $wanted} {
        lappend misplaced "$name ($found, not $wanted)"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# Macros
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [plain [$inst getName]]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend bad "$name turned [$inst getOrient]"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend bad "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend bad "$name off the 5 nm grid"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend bad "$name overlaps [plain [$other getName]]"
        }
    }
}
verdict macros [expr {[llength $macros] == 6 + $LANE_COUNT && [llength $bad] == 0}] \
    "[llength $macros] SRAMs, R0 MX MY R180 only [lrange $bad 0 4]"

# Routing layers
set top_signal ""
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {
                if {[$bterm getSigType] ni {POWER GROUND}} {
                    set top_signal [$bterm getName]
                }
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach segment [wire_segments $wire] {
            set level [[$tech findLayer [lindex $segment 0]] getRoutingLevel]
            if {$level > [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {
                set top_signal [$net getName]
            }
        }
    }
}
verdict routing_layers [expr {$MIN_ROUTING_LAYER eq "met1" && $MAX_ROUTING_LAYER eq "met4" && $top_signal eq ""}] \
    "signals on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER [expr {$top_signal eq {} ? {} : "but $top_signal is above"}]"

# Scan chains
# Each chain is traced from its scan input through the scan data pins and
# any buffers to its scan output, and every register must be on one chain.
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list register $iterm]
        } elseif {[regexp {__(clk)?(dly)?(buf|inv|dlygate|dlymetal)} $master_name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc is_synchronizer {name} {
    global SYNCHRONIZER_PATTERNS
    foreach pattern $SYNCHRONIZER_PATTERNS {
        if {[string match $pattern [plain $name]]} {
            return 1
        }
    }
    return 0
}

set registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr registers
    }
}
set on_chains 0
set lengths {}
set problems {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set wanted_clock [expr {$chain == $AXI_CHAIN ? $AXI_CLOCK_PORT : $CORE_CLOCK_PORT}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set order {}
    set ended 0
    while {$net ne "NULL" && [llength $order] <= $registers} {
        set loads [loads_through_buffers $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain forks or stops after [llength $order] registers"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {[plain [$load getName]] ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on [plain [$load getName]]"
            }
            set ended 1
            break
        }
        set inst [$load getInst]
        lappend order $inst
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock ne $wanted_clock} {
            lappend problems "chain $chain holds [plain [$inst getName]] on [expr {$clock eq {} ? {no clock} : $clock}]"
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength $order] > 0} {
        foreach end [list [lindex $order 0] [lindex $order end]] {
            if {[is_synchronizer [$end getName]]} {
                lappend problems "chain $chain ends on the synchronizer [plain [$end getName]]"
            }
        }
    }
    lappend lengths [llength $order]
    incr on_chains [llength $order]
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
# A revision may allow more, where its frozen placement leaves its new
# registers only the chains that pass through its regions
set spread_limit [expr {[info exists ::env(CHECK_SCAN_SPREAD)] ? $::env(CHECK_SCAN_SPREAD) : 2}]
if {$spread > $spread_limit} {
    lappend problems "core chains differ by $spread registers"
}
if {$on_chains != $registers} {
    lappend problems "[expr {$registers - $on_chains}] of $registers registers on no chain"
}
verdict scan_chains [expr {[llength $problems] == 0}] "lengths {$lengths} [lrange $problems 0 4]"

if {$failures} {
    puts "floorplan check: FAIL ($failures)"
    exit 1
}
puts "floorplan check: PASS"
exit 0
