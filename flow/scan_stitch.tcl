# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] load.tcl]

open_stage place

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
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

# Registers by clock domain
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[$inst findITerm CLK_N] ne "NULL"} {
        error "scan_stitch: [$inst getName] is clocked on the falling edge"
    }
    set entry [list [$inst getName] {*}[$inst getLocation]]
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq $CORE_CLOCK_PORT} {
        lappend core_flops $entry
    } elseif {$clock eq $AXI_CLOCK_PORT} {
        lappend axi_flops $entry
    } else {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
}

# Order along a stripe
# Down the west half and back up the east half, in bands of four rows that
# alternate direction, so that both ends of the chain lie at the north edge.
proc stripe_order {flops} {
    if {[llength $flops] < 2} {
        return [lmap flop $flops {lindex $flop 0}]
    }
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set band [dbu [expr {4 * 2.72}]]
    set down {}
    set up {}
    foreach flop $flops {
        lassign $flop name x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        if {$x < $split} {
            lappend down [list $name [expr {-$row}] $along]
        } else {
            lappend up [list $name $row $along]
        }
    }
    set order {}
    foreach half [list $down $up] {
        foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

# Chains 0 to AXI_CHAIN - 1 take the core registers in vertical stripes of
# equal count, and chain AXI_CHAIN takes the AXI registers.
set core_chains [expr {$SCAN_CHAINS - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [stripe_order [lrange $core_flops $first $last]]
}
set chains [linsert $chains $AXI_CHAIN [stripe_order $axi_flops]]

# No chain may begin or end on a synchronizer stage, which would put a
# scan port next to a reset crossing. Such registers at either end are moved
# inside the first ordinary register from that end.
proc is_synchronizer {name} {
    global SYNCHRONIZER_PATTERNS
    foreach pattern $SYNCHRONIZER_PATTERNS {
        if {[string match $pattern [string map {\\ {}} $name]]} {
            return 1
        }
    }
    return 0
}

proc keep_ends_clear {order} {
    set tail {}
    while {[llength $order] > 1 && [is_synchronizer [lindex $order end]]} {
        lappend tail [lindex $order end]
        set order [lrange $order 0 end-1]
    }
    set order [linsert $order end-1 {*}$tail]
    set head {}
    while {[llength $order] > 1 && [is_synchronizer [lindex $order 0]]} {
        lappend head [lindex $order 0]
        set order [lrange $order 1 end]
    }
    return [linsert $order 1 {*}$head]
}

# Stitching
# Scan data runs from each Q; a scan output port that synthesis tied low
# is taken off its tie cell and driven by the last register of its chain.
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-48s %s" chain clock length first last]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set order [keep_ends_clear [lindex $chains $chain]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] ${name}_scan]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                incr used
            }
        }
        if {$used == 0} {
            odb::dbInst_destroy $tie
        }
    }
    $scan_out connect $previous
    set clock [expr {$chain == $AXI_CHAIN ? $AXI_CLOCK_PORT : $CORE_CLOCK_PORT}]
    puts $report [format "%-6d %-9s %7d  %-48s %s" $chain $clock [llength $order] [lindex $order 0] [lindex $order end]]
}
close $report

save_stage scan_stitch
