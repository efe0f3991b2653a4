# Late change on the routed base: frequency clamp and clamp flag
#
# The two cut netlists (eco/cut.v, synthesized alone) are joined to nets that
# the base already has, the three new flip-flops join existing clock leaves
# and scan chains, and only the new cells are placed, inside the loop-filter
# and AXI register regions. A base cell outside them never moves.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] metal_fill.tcl]

set clock_tree_built 1
read_db $::env(BASE_DIR)/final.odb
read_corner_libraries
set_dont_use $DONT_USE_CELLS
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/eco_summary.txt w]

# Base placement, to show afterwards that no base cell moved
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc count_moved {label} {
    global base_cells block
    set moved 0
    foreach {name place} $base_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [lrange [list {*}[$inst getLocation] [$inst getOrient]] 0 2] ne [lrange $place 0 2]} {
            incr moved
            if {$moved <= 3} {
                puts "eco: $name was at [lrange $place 0 2], now at [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
            }
        }
    }
    puts "eco: $moved base cells moved after $label"
}
# Registers by their RTL name
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> name]} {
        dict set registers [string map {\\ {}} $name] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the base"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc region_box {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        error "eco: no region $name"
    }
    return [lindex [$region getBoundaries] 0]
}

# The region that holds a cell, by place: the base's repair buffers lie in
# the regions without being members of their groups
proc region_of {inst} {
    set cell [$inst getBBox]
    foreach region {loop_filter axi_registers} {
        set box [region_box $region]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
            && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            return $region
        }
    }
    return ""
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells with one input and one output, by polarity
set SAME_REPEATERS {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$}
set INVERTING_REPEATERS {__(inv|clkinv|bufinv)_[0-9]+$}
set REPEATERS {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv|bufinv)[0-9a-z]*_[0-9]+$}

# Taps
# A register output is taken where a copy of it runs closest to the region:
# the net itself or any net behind its buffers and inverter pairs. The new
# branch is then short, and the far register's own driver sees little more
# load.
proc pin_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc drive_of {net} {
    set out [driver $net]
    if {$out eq "" || [regexp {__s?df} [[[$out getInst] getMaster] getName]]} {
        return 1
    }
    regexp {_(\d+)$} [[[$out getInst] getMaster] getName] -> drive
    return $drive
}

proc nearest_copy {net point} {
    lassign $point x y
    set best $net
    set best_score [list [drive_of $net] [expr {-[pin_distance $net $x $y]}]]
    set nearest $net
    set nearest_distance [pin_distance $net $x $y]
    set near_found [expr {[pin_distance $net $x $y] < [dbu 400]}]
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] current inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp $::SAME_REPEATERS [$master getName]]} {
                set flip 0
            } elseif {[regexp $::INVERTING_REPEATERS [$master getName]]} {
                set flip 1
            } else {
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set next [$out getNet]
                    if {[dict exists $seen [$next getName]]} {
                        continue
                    }
                    dict set seen [$next getName] 1
                    set parity [expr {$inverted ^ $flip}]
                    set distance [pin_distance $next $x $y]
                    # A copy driven from near the point by a strong repeater
                    # takes new loads best.
                    lassign [[$out getInst] getLocation] dx dy
                    set near [expr {abs($dx - $x) + abs($dy - $y) < [dbu 400]}]
                    if {!$parity && $distance < $nearest_distance} {
                        set nearest $next
                        set nearest_distance $distance
                    }
                    if {!$parity && $near} {
                        set near_found 1
                        set score [list [drive_of $next] [expr {-$distance}]]
                        if {[lindex $score 0] > [lindex $best_score 0]
                            || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
                            set best $next
                            set best_score $score
                        }
                    }
                    lappend queue [list $next $parity]
                }
            }
        }
    }
    if {!$near_found} {
        return $nearest
    }
    return $best
}

# The candidate (net and polarity) with a pin nearest to the point
proc nearest_tap {candidates point} {
    lassign $point x y
    set best ""
    foreach candidate $candidates {
        lassign $candidate name inverted
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: no net $name"
        }
        # an inverter costs a cell, worth 100 um of wire
        set distance [expr {[pin_distance $net $x $y] + ($inverted ? [dbu 100] : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $net $inverted]
            set best_distance $distance
        }
    }
    return $best
}

# A control signal of the base, from the nearest net that carries it, with an
# inverter where that net carries its complement
proc tap_net {cut signal point} {
    global db block added_cells tap_inverters summary tap_candidates
    if {![info exists tap_candidates($signal)] || [llength $tap_candidates($signal)] == 0} {
        error "eco: no net of the base carries $signal"
    }
    lassign [nearest_tap $tap_candidates($signal) $point] net inverted
    if {$inverted} {
        set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] eco_${cut}_${signal}_inverter]
        lappend added_cells [$inverter getName]
        lappend tap_inverters $inverter
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block eco_${cut}_${signal}_net]
        [$inverter findITerm Y] connect $net
    }
    puts $summary "tap $signal: [$net getName]"
    return $net
}

# Back from a net through buffers and inverters to the cell that makes it,
# with the number of inversions on the way
proc source_of {net} {
    set inversions 0
    while 1 {
        set out [driver $net]
        if {$out eq ""} {
            return [list "" $inversions]
        }
        set inst [$out getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::INVERTING_REPEATERS $master]} {
            incr inversions
        } elseif {![regexp $::SAME_REPEATERS $master]} {
            return [list $inst $inversions]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Cut netlists
# One cell a statement, one pin a line, as synthesis writes them.
proc read_cut {path} {
    set text [read [set file [open $path]]]
    close $file
    if {[regexp {\massign\M|'b} $text]} {
        error "eco: $path holds an assign or a constant"
    }
    set ports [dict create]
    foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    set cells {}
    foreach {statement master name body} [regexp -all -inline {\n\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]+)\s*\)} $body] {
            lappend pins $pin $net
        }
        lappend cells [list $name $master $pins]
    }
    if {[llength $cells] == 0} {
        error "eco: $path holds no cell"
    }
    return [list $ports $cells]
}

# Cells of a cut, joined to the nets in the binding (port bit -> net). Nets
# inside the cut are made new.
proc add_cut {cut_name cut binding} {
    global db block added_cells summary
    lassign $cut ports cells
    foreach port [dict keys $ports] {
        if {![dict exists $binding $port]} {
            error "eco: port $port of $cut_name has no net"
        }
    }
    set made {}
    foreach cell $cells {
        lassign $cell name master_name pins
        set inst [odb::dbInst_create $block [$db findMaster $master_name] eco_${cut_name}_[string trim $name _]]
        lappend added_cells [$inst getName]
        lappend made $inst
        foreach {pin net_name} $pins {
            if {[dict exists $binding $net_name]} {
                set net [dict get $binding $net_name]
            } else {
                set net_name eco_${cut_name}_net_[string trim [string map {[ _ ] _} $net_name] _]
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $net_name]
                }
            }
            [$inst findITerm $pin] connect $net
        }
    }
    puts $summary [format "%s: %d cells" $cut_name [llength $cells]]
    return $made
}

# Spare gates
# A new cell hands its connections to an unused spare of its function (the
# master's name without its drive) when the spare lies within reach of the
# new cell's first place, and the new cell goes.
proc use_spares {cells spare_prefix reach} {
    global block added_cells spare_cells summary
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
            regexp {__(\w+)_\d+$} [[$inst getMaster] getName] -> function
            dict lappend spares $function $inst
        }
    }
    set tie_net [$block findNet ${spare_prefix}_tie_low]
    set kept {}
    foreach inst $cells {
        regexp {__(\w+)_\d+$} [[$inst getMaster] getName] -> function
        lassign [$inst getLocation] x y
        set best ""
        if {[dict exists $spares $function]} {
            foreach spare [dict get $spares $function] {
                lassign [$spare getLocation] sx sy
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$distance <= [dbu $reach] && ($best eq "" || $distance < $best_distance)} {
                    set best $spare
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            lappend kept $inst
            continue
        }
        dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
        $best setDoNotTouch 0
        foreach iterm [$best getITerms] {
            if {[$iterm getNet] eq $tie_net} {
                $iterm disconnect
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                set pin [[$iterm getMTerm] getName]
                $iterm disconnect
                [$best findITerm $pin] connect $net
            }
        }
        set added_cells [lsearch -all -inline -not -exact $added_cells [$inst getName]]
        lappend spare_cells [$best getName]
        odb::dbInst_destroy $inst
    }
    puts $summary "spares of $spare_prefix used: [expr {[llength $cells] - [llength $kept]}]"
    return $kept
}

# The registers of a scan chain in shift order
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
        set next ""
        set queue [list $net]
        while {$next eq "" && [llength $queue] > 0} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                    break
                }
                if {[regexp $::REPEATERS [[[$iterm getInst] getMaster] getName]]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend queue [$out getNet]
                        }
                    }
                }
            }
        }
        if {$next eq ""} {
            if {[llength $order] == 0} {
                error "eco: scan chain $chain reaches no register"
            }
            return $order
        }
        lappend order $next
        set net [pin_net $next Q]
    }
}

# The chains stay as balanced as the regions allow: each new flip-flop joins
# the shortest clk_core chain that passes through its region, one that no
# other new flip-flop took if there is one, after that chain's register
# nearest to the new flip-flop's sibling
proc score_less {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}

proc scan_neighbour {sibling box used} {
    global chain_of chain_length
    lassign [$sibling getLocation] x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $chain_of $name]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        if {$ix < [$box xMin] || $ix >= [$box xMax] || $iy < [$box yMin] || $iy >= [$box yMax]} {
            continue
        }
        set chain [dict get $chain_of $name]
        set score [list [expr {$chain in $used}] [dict get $chain_length $chain] [expr {abs($ix - $x) + abs($iy - $y)}]]
        if {$best eq "" || [score_less $score $best_score]} {
            set best $inst
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "eco: no clk_core chain passes through the region of [$sibling getName]"
    }
    return $best
}

# New flip-flop beside a sibling of the base: the sibling's clock leaf,
# reset and scan enable, and a place in a chain after a neighbour
proc add_flop {name sibling master_name neighbour} {
    global db block added_cells
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend added_cells $name
    foreach pin {CLK SCE RESET_B} {
        if {[$inst findITerm $pin] ne "NULL"} {
            [$inst findITerm $pin] connect [pin_net $sibling $pin]
        }
    }
    set next_scan [scan_successor $neighbour]
    set shift_net [$next_scan getNet]
    $next_scan disconnect
    [$inst findITerm SCD] connect $shift_net
    set q_net [odb::dbNet_create $block eco_[string trim [string map {[ _ ] _ . _ $ _ \\ {}} $name] _]_q]
    [$inst findITerm Q] connect $q_net
    $next_scan connect $q_net
    return $inst
}

# The scan data pin that a flip-flop's output reaches through buffers
proc scan_successor {inst} {
    set queue [list [pin_net $inst Q]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {[regexp $::REPEATERS [[[$iterm getInst] getMaster] getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    error "eco: [$inst getName] has no scan successor"
}

set added_cells {}
set spare_cells {}
set old_d_nets [dict create]
set tap_inverters {}
set loop_box [region_box loop_filter]
set axi_box [region_box axi_registers]
set loop_centre [box_centre $loop_box]
set axi_centre [box_centre $axi_box]

global_route -start_incremental
count_moved start

# New flip-flops
# Names as synthesis gives them in the patched netlist, so that sign-off
# pairs them with the RTL.
set sum_sibling [register {u_tracking.u_loop_filter.handoff_sum[31]}]
set status_sibling [register {u_register_file.irq_status[5]}]
set enable_sibling [register {u_register_file.irq_enable[5]}]
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $AXI_CHAIN} {incr chain} {
    set order [trace_chain $chain]
    dict set chain_length $chain [llength $order]
    foreach inst $order {
        dict set chain_of [$inst getName] $chain
    }
}
set flag_sibling [register {u_tracking.u_loop_filter.freq[31]}]
set used_chains {}
set sum_neighbour [scan_neighbour $sum_sibling $loop_box $used_chains]
lappend used_chains [dict get $chain_of [$sum_neighbour getName]]
set flag_neighbour [scan_neighbour $flag_sibling $loop_box $used_chains]
lappend used_chains [dict get $chain_of [$flag_neighbour getName]]
set enable_neighbour [scan_neighbour $enable_sibling $axi_box $used_chains]
set sum_sign_flop [add_flop {u_tracking.u_loop_filter.handoff_sum_sign$_DFF_P_} $sum_sibling sky130_fd_sc_hd__sdfxtp_1 $sum_neighbour]
set status_flop [add_flop [string map {5\\\] 6\\\]} [$status_sibling getName]] $flag_sibling sky130_fd_sc_hd__sdfrtp_1 $flag_neighbour]
set enable_flop [add_flop [string map {5\\\] 6\\\]} [$enable_sibling getName]] $enable_sibling sky130_fd_sc_hd__sdfrtp_1 $enable_neighbour]
foreach flop [list $sum_sign_flop $status_flop $enable_flop] neighbour [list $sum_neighbour $flag_neighbour $enable_neighbour] {
    puts $summary "scan: [$flop getName] after [$neighbour getName] on chain [dict get $chain_of [$neighbour getName]]"
}

# Long nets
# The flag's clear runs from the AXI registers to the loop filter and the
# flag back, about 2.4 mm each, where no cell may stand between the regions.
# Each is driven by a clkinv_16, whose rising edge is far stronger than a
# buffer's (about 1.0 ns/pF against 1.6 at the slow corner), and turned back
# by an inverter at the far end, so the net's slew stays under the limit.
# Both are held to met3 and met4, whose resistance per micron is a fraction
# of met1's and met2's, and to a length close to the shortest, and both ends
# sit at the corners where the regions face each other.
proc long_net {name input} {
    global db block added_cells long_nets
    set driver [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkinv_16] ${name}_driver]
    set receiver [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] ${name}_receiver]
    lappend added_cells [$driver getName] [$receiver getName]
    [$driver findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_n]
    [$driver findITerm Y] connect $net
    [$receiver findITerm A] connect $net
    set output [odb::dbNet_create $block $name]
    [$receiver findITerm Y] connect $output
    lappend long_nets $net
    return [list $driver $receiver]
}
set long_nets {}
set clear_local [odb::dbNet_create $block eco_flag_clear_local]
lassign [long_net eco_flag_clear $clear_local] clear_driver clear_receiver
lassign [long_net eco_clamp_flag [pin_net $status_flop Q]] flag_driver flag_receiver
keep_on_layers [lmap net $long_nets {get_nets [$net getName]}] met3-met4 2350

# Clamp cut
# The handoff sum's bit 31 comes from an XOR or XNOR of the two operands'
# bit 31, one of which is the acquisition's rate word. That gate's output
# tells whether the operands share their sign.
set clamp [read_cut $::env(CUT_DIR)/clamp_cut.v]
set binding [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "u_tracking.u_loop_filter.freq\[$bit\]"]
    dict set binding "freq_d\[$bit\]" [pin_net $flop D]
    dict set old_d_nets "freq_d\[$bit\]" [pin_net $flop D]
    set clamped_net [odb::dbNet_create $block eco_freq_d_$bit]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $clamped_net
    dict set binding "freq_d_clamped\[$bit\]" $clamped_net
}
source $::env(ECO_TAPS)
foreach signal {step handoff} {
    dict set binding $signal [tap_net clamp $signal $loop_centre]
}
dict set binding c8_valid [nearest_copy [pin_net [register u_tracking.u_loop_filter.c8_valid] Q] $loop_centre]
dict set binding freq_sign [nearest_copy [pin_net [register {u_tracking.u_loop_filter.freq[31]}] Q] $loop_centre]
dict set binding rate_sign [nearest_copy [pin_net [register {u_tracking.u_loop_filter.rate[31]}] Q] $loop_centre]
dict set binding freq_step_sign [nearest_copy [pin_net [register {u_tracking.u_loop_filter.c8_freq_step[31]}] Q] $loop_centre]
for {set bit 0} {$bit < 16} {incr bit} {
    foreach name {doppler_low doppler_high} {
        dict set binding "$name\[$bit\]" [nearest_copy [pin_net [register "u_tracking.u_loop_filter.$name\[$bit\]"] Q] $loop_centre]
    }
}

set total_net [pin_net $sum_sibling D]
set rate_register [register {u_acq_control.res_handoff_rate[31]}]
set same_net ""
foreach iterm [[[driver $total_net] getInst] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [source_of [$iterm getNet]] gate inversions
    if {$gate eq "" || ![regexp {__x(n?)or2_} [[$gate getMaster] getName] -> negated]} {
        continue
    }
    set operand_inversions 0
    set reaches_rate 0
    foreach input [$gate getITerms] {
        if {[$input isInputSignal]} {
            lassign [source_of [$input getNet]] origin count
            incr operand_inversions $count
            if {$origin eq $rate_register} {
                set reaches_rate 1
            }
        }
    }
    if {$reaches_rate} {
        set same_net [[$gate findITerm [expr {[$gate findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
        set same_polarity [expr {($negated eq "n") ^ ($operand_inversions % 2)}]
    }
}
if {$same_net eq ""} {
    error "eco: the sign gate of the handoff sum was not found"
}
if {$same_polarity} {
    dict set binding handoff_same_sign $same_net
} else {
    set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_1] eco_clamp_same_sign]
    lappend added_cells [$inverter getName]
    set inverted_net [odb::dbNet_create $block eco_clamp_same_sign_net]
    [$inverter findITerm A] connect $same_net
    [$inverter findITerm Y] connect $inverted_net
    dict set binding handoff_same_sign $inverted_net
}
puts $summary "handoff sign gate: [$same_net getName], [expr {$same_polarity ? {equal signs} : {unequal signs, inverted}}]"
dict set binding handoff_rate_sign [nearest_copy [pin_net $rate_register Q] $loop_centre]
dict set binding handoff_total_sign $total_net
dict set binding handoff_sum_sign [pin_net $sum_sign_flop Q]
set sum_sign_d [odb::dbNet_create $block eco_handoff_sum_sign_d]
[$sum_sign_flop findITerm D] connect $sum_sign_d
dict set binding handoff_sum_sign_d $sum_sign_d
dict set binding irq_status [pin_net $status_flop Q]
dict set binding flag_clear [$block findNet eco_flag_clear]
set status_d [odb::dbNet_create $block eco_irq_status_d]
[$status_flop findITerm D] connect $status_d
dict set binding irq_status_d $status_d
foreach {port net} $binding {
    set out [driver $net]
    if {$out ne ""} {
        puts $summary [format "clamp tap %-22s %-40s %s" $port [$net getName] [[[$out getInst] getMaster] getName]]
    }
}
set clamp_cells [add_cut clamp $clamp $binding]

# Flag cut
set flag [read_cut $::env(CUT_DIR)/flag_cut.v]
set binding [dict create]
foreach signal {execute status_written enable_written status_address enable_address} {
    dict set binding $signal [tap_net flag $signal $axi_centre]
}
dict set binding request_strobe [nearest_copy [pin_net [register {u_axi.w_strobe[0]}] Q] $axi_centre]
dict set binding request_data [nearest_copy [pin_net [register {u_axi.w_data[6]}] Q] $axi_centre]
dict set binding irq_status [$block findNet eco_clamp_flag]
dict set binding irq_enable [pin_net $enable_flop Q]
dict set binding flag_clear $clear_local
foreach {port flop_name} {response_d {u_register_file.response_data[6]} irq_d u_axi.irq} {
    set flop [register $flop_name]
    dict set binding $port [pin_net $flop D]
    dict set old_d_nets $port [pin_net $flop D]
    set new_net [odb::dbNet_create $block eco_[string map {[ _ ] _ . _} $flop_name]_d]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $new_net
    dict set binding ${port}_flag $new_net
}
foreach {port flop} [list irq_enable_d $enable_flop] {
    set new_net [odb::dbNet_create $block eco_${port}]
    [$flop findITerm D] connect $new_net
    dict set binding $port $new_net
}
set flag_cells [add_cut flag $flag $binding]

# The second revision's constraints name the new long nets, so they are read
# once the nets exist
read_constraints $::env(SDC_FILE)
limit_clock_slew

# Placement
# Each new cell starts at the mean of the base pins on its nets (nets of
# more than 40 pins, such as clocks, resets and the scan enable, left out),
# inside its own region, and joins the region's group. The long nets'
# drivers start at the corners where the regions face each other.
set clamp_inverters [lmap inst $tap_inverters {expr {[string match eco_clamp_* [$inst getName]] ? $inst : [continue]}}]
set flag_inverters [lmap inst $tap_inverters {expr {[string match eco_flag_* [$inst getName]] ? $inst : [continue]}}]
set loop_cells [concat $clamp_cells $clamp_inverters [list $sum_sign_flop $status_flop $flag_driver $clear_receiver]]
if {[$block findInst eco_clamp_same_sign] ne "NULL"} {
    lappend loop_cells [$block findInst eco_clamp_same_sign]
}
set axi_cells [concat $flag_cells $flag_inverters [list $enable_flop $clear_driver $flag_receiver]]

proc initial_place {cells box} {
    set margin [dbu 4.0]
    set placed [dict create]
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || ([$other_inst getPlacementStatus] eq "NONE" && ![dict exists $placed [$other_inst getName]])} {
                        continue
                    }
                    lassign [$other_inst getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count == 0} {
                lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
            } else {
                set x [expr {$sum_x / $count}]
                set y [expr {$sum_y / $count}]
            }
            set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin - [[$inst getMaster] getWidth])}]
            set y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - $margin - [[$inst getMaster] getHeight])}]
            $inst setLocation $x $y
            dict set placed [$inst getName] 1
        }
    }
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

initial_place $loop_cells $loop_box
initial_place $axi_cells $axi_box

# The gate that makes a register's new D input starts beside the register,
# so that the base's old D net stays short and the strong select nets run
# to it instead
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "u_tracking.u_loop_filter.freq\[$bit\]"]
    set out [driver [pin_net $flop D]]
    if {$out ne "" && [lsearch -exact $loop_cells [$out getInst]] >= 0} {
        lassign [$flop getLocation] x y
        [$out getInst] setLocation $x $y
    }
}
# A new gate whose output drives one new gate alone starts beside it, so that
# each bit's multiplexer stays with its register instead of at the middle of
# the select nets, whose long single-load wires took a buffer each
proc single_load {inst} {
    set load ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                if {$load ne ""} {
                    return ""
                }
                set load [$other getInst]
            }
        }
    }
    return $load
}
set loop_names [dict create]
foreach inst $loop_cells {
    dict set loop_names [$inst getName] 1
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $loop_cells {
        set load [single_load $inst]
        if {$load ne "" && [dict exists $loop_names [$load getName]]} {
            lassign [$load getLocation] x y
            $inst setLocation $x $y
        }
    }
}
$flag_driver setLocation [expr {[$loop_box xMin] + [dbu 4.0]}] [expr {[$loop_box yMin] + [dbu 4.0]}]
$clear_receiver setLocation [expr {[$loop_box xMin] + [dbu 12.0]}] [expr {[$loop_box yMin] + [dbu 4.0]}]
$clear_driver setLocation [expr {[$axi_box xMax] - [dbu 12.0]}] [expr {[$axi_box yMax] - [dbu 6.0]}]
$flag_receiver setLocation [expr {[$axi_box xMax] - [dbu 20.0]}] [expr {[$axi_box yMax] - [dbu 6.0]}]

proc join_region {cells} {
    set block [ord::get_db_block]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set joined 0
        foreach region {loop_filter axi_registers} {
            set box [region_box $region]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                if {[$inst getGroup] eq "NULL"} {
                    [$block findGroup $region] addInst $inst
                }
                set joined 1
            }
        }
        if {!$joined} {
            error "eco: [$inst getName] lies outside both regions"
        }
    }
}
join_region [concat $loop_cells $axi_cells]
count_moved initial_place

# Filler cells inside the two regions make room
set removed_fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box [list $loop_box $axi_box] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed_fillers
            break
        }
    }
}

# Electrical fixes of the new logic
# The layout's repair moves frozen cells to make room, so the change is
# sized here instead. New gates grow until every net they drive keeps its
# slew under a target below the limit, first on placement estimates and
# then on the global routes. A base net that the new loads push over the
# target hands them to one small buffer beside its driver.
proc upsize {inst} {
    global db
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family drive]} {
        return 0
    }
    foreach size {1 2 4 8 12 16} {
        if {$size > $drive && [set bigger [$db findMaster ${family}_$size]] ne "NULL"} {
            $inst swapMaster $bigger
            return 1
        }
    }
    return 0
}

proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            lappend pins $pin $slew
        }
    }
    return $pins
}

proc new_loads {net} {
    global new_names
    set loads {}
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc tap_buffer {inst net} {
    global db block added_cells tap_buffers new_names
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_1] eco_tap_[$net getName]]
    set branch [odb::dbNet_create $block eco_tap_[$net getName]_net]
    foreach iterm [new_loads $net] {
        set pin [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        $iterm disconnect
        [$load findITerm $pin] connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    # a driver outside the regions gets its buffer at the nearest point of
    # the region that holds the new loads
    set region [region_of $inst]
    if {$region eq ""} {
        set region [region_of [[lindex [$branch getITerms] 0] getInst]]
    }
    set box [region_box $region]
    lassign [$inst getLocation] x y
    set margin [dbu 4.0]
    set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - $margin - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$block findGroup $region] addInst $buffer
    lappend added_cells [$buffer getName]
    lappend tap_buffers $buffer
    dict set new_names [$buffer getName] 1
}

# A base gate inside a region may grow where it stands, if the wider cell
# overlaps nothing; it is then counted as resized, not moved.
proc upsize_in_place {inst} {
    global db block resized_cells new_names
    if {[region_of $inst] eq "" || ![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family drive]} {
        return 0
    }
    set old [$inst getMaster]
    lassign [$inst getLocation] x y
    if {![upsize $inst]} {
        return 0
    }
    # a mirrored cell keeps its origin only if it is set again
    $inst setLocation $x $y
    set box [$inst getBBox]
    # new cells are legalized around it afterwards
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced] || [dict exists $new_names [$other getName]]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
            && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]
            && [[$other getMaster] getType] ne "CORE_SPACER"} {
            $inst swapMaster $old
            $inst setLocation $x $y
            return 0
        }
    }
    dict set resized_cells [$inst getName] 1
    return 1
}

# A tap buffer whose base driver cannot grow moves to the complement that one
# of that driver's own inverters makes, as an inverter of the same drive, so
# that the driver's net loses the tap's pin and wire
proc tap_from_complement {net} {
    global db block added_cells tap_buffers new_names released_nets
    set tap [$block findInst eco_tap_[$net getName]]
    if {$tap eq "NULL" || ![regexp {__buf_(\d+)$} [[$tap getMaster] getName] -> drive]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $new_names [$load getName]]
            || ![regexp {__(clk)?inv_\d+$} [[$load getMaster] getName]]} {
            continue
        }
        set complement [[$load findITerm Y] getNet]
        set inverter_master [$db findMaster sky130_fd_sc_hd__inv_$drive]
        if {$complement eq "NULL" || $inverter_master eq "NULL"} {
            continue
        }
        set branch [[$tap findITerm X] getNet]
        lassign [$tap getLocation] x y
        set group [$tap getGroup]
        set name [$tap getName]
        odb::dbInst_destroy $tap
        set inverter [odb::dbInst_create $block $inverter_master $name]
        [$inverter findITerm A] connect $complement
        [$inverter findITerm Y] connect $branch
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        $group addInst $inverter
        set tap_buffers [lsearch -all -inline -not -exact $tap_buffers $tap]
        lappend tap_buffers $inverter
        dict set released_nets [$net getName] $net
        puts "eco: tap of [$net getName] moved to [$complement getName] through an inverter"
        return 1
    }
    return 0
}

# A new gate at its largest size hands its loads to a buffer beside it
proc split_net {inst net} {
    global db block added_cells tap_buffers new_names
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] eco_buffer_[$net getName]]
    set branch [odb::dbNet_create $block eco_buffer_[$net getName]_net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            set load [$iterm getInst]
            $iterm disconnect
            [$load findITerm $pin] connect $branch
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$inst getGroup] addInst $buffer
    lappend added_cells [$buffer getName]
    lappend tap_buffers $buffer
    dict set new_names [$buffer getName] 1
}

# The cell that drives a pin's net
proc pin_driver {pin} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
        return ""
    }
    set out [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$out eq ""} {
        return ""
    }
    return [list [sta::sta_to_db_inst [get_cells -of_objects $out]] [sta::sta_to_db_net $net]]
}

proc size_change {estimate target {allow_new 1}} {
    global block new_names base_over
    set total 0
    set_max_transition $target [current_design]
    for {set round 0} {$round < 12} {incr round} {
        if {$estimate eq "-extracted"} {
            extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
        } else {
            estimate_parasitics $estimate
        }
        set drivers [dict create]
        set worst [dict create]
        foreach {pin slew} [slew_violators] {
            set entry [pin_driver $pin]
            if {$entry eq ""} {
                continue
            }
            set inst [lindex $entry 0]
            dict set drivers [$inst getName] $entry
            if {![dict exists $worst [$inst getName]] || $slew > [dict get $worst [$inst getName]]} {
                dict set worst [$inst getName] $slew
            }
        }
        set changes 0
        dict for {name entry} $drivers {
            lassign $entry inst net
            if {[string match *_driver $name]} {
                continue
            }
            if {[dict exists $new_names $name]} {
                if {[upsize $inst]} {
                    incr changes
                } elseif {[$block findInst eco_buffer_[$net getName]] eq "NULL"} {
                    # a new gate at its largest size has no other fix, in late rounds too
                    split_net $inst $net
                    incr changes
                }
            } elseif {$estimate eq "-extracted" && [$block findInst eco_tap_[$net getName]] ne "NULL"} {
                # the tap's own load is too much for the base driver
                if {[upsize_in_place $inst]} {
                    incr changes
                } else {
                    incr changes [tap_from_complement $net]
                }
            } elseif {$allow_new && $estimate eq "-extracted" && [llength [new_loads $net]] > 0} {
                if {[upsize_in_place $inst]} {
                    incr changes
                } else {
                    tap_buffer $inst $net
                    incr changes
                }
            } elseif {$estimate eq "-extracted" && ([dict get $worst $name] > 0.5 || ![dict exists $base_over $name])} {
                # a base net in the regions that the change's routing pushed
                # over the target grows its driver where it stands
                incr changes [upsize_in_place $inst]
            }
        }
        puts "eco: sizing on $estimate, round $round, $changes changes"
        incr total $changes
        if {$changes == 0} {
            break
        }
    }
    set_max_transition 0.5 [current_design]
    return $total
}

# Setup repair by sizing the new cells alone: every base cell is locked and
# dont_touch meanwhile, so the repair can neither move nor resize it. Hold
# repair may then pad only the change's own nets.
proc time_change {} {
    global block new_names
    set masters [dict create]
    foreach name [dict keys $new_names] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set masters $name [[$inst getMaster] getName]
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} {
            continue
        }
        lappend held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    # only where a margin is missed, so that rounds on a met design end
    if {[worst_slack -max] < 0.1} {
        size_for_setup 0.1
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    if {[worst_slack -min] < 0.05} {
        pad_for_hold 0.05
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach entry $held {
        lassign $entry inst touch status
        $inst setDoNotTouch $touch
        $inst setPlacementStatus $status
    }
    set changes [adopt_new_cells]
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            incr changes
        }
    }
    return $changes
}

# Cells that a repair added join the change, and must lie in a region
proc adopt_new_cells {} {
    global block base_cells new_names added_cells
    set adopted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name] && ![dict exists $new_names $name]
            && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set new_names $name 1
            lappend added_cells $name
            lappend adopted $inst
        }
    }
    join_region $adopted
    return [llength $adopted]
}

# Only new cells are free when the legalizer runs
proc legalize_change {} {
    global block new_names
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets whose pins changed lose their wires and are routed again
proc changed_nets {} {
    global block new_names spare_cells released_nets
    set nets $released_nets
    foreach name [concat [dict keys $new_names] $spare_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach name {spare_loop_filter_tie_low spare_axi_tie_low} {
        dict set nets $name [$block findNet $name]
    }
    return $nets
}

proc reroute_change {} {
    foreach net [dict values [changed_nets]] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}

set tap_buffers {}
set resized_cells [dict create]
set released_nets [dict create]
set new_names [dict create]
foreach name $added_cells {
    dict set new_names $name 1
}

# Spares are taken first, so that they are sized and legalized with the rest
set spare_reach 150.0
set clamp_cells [use_spares [lmap name $added_cells {
    expr {[string match eco_clamp_* $name] && ![string match *_driver $name] ? [$block findInst $name] : [continue]}
}] spare_loop_filter $spare_reach]
set flag_cells [use_spares [lmap name $added_cells {
    expr {[string match eco_flag_* $name] && ![string match *_driver $name] ? [$block findInst $name] : [continue]}
}] spare_axi $spare_reach]
# The base drivers inside the regions that the change loads grow where they
# stand before the new cells are legalized around them, while there is room
proc grow_loaded_drivers {} {
    global block new_names
    set grown 0
    set seen [dict create]
    foreach name [dict keys $new_names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set out [driver $net]
            if {$out eq "" || [dict exists $new_names [[$out getInst] getName]] || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set base [$out getInst]
            if {[regexp {_1$} [[$base getMaster] getName]]} {
                incr grown [upsize_in_place $base]
            }
        }
    }
    return $grown
}

puts $summary "base drivers grown in place before sizing: [grow_loaded_drivers]"
size_change -placement 0.49
count_moved sizing
legalize_change
reroute_change
global_route -start_incremental
size_change -global_routing 0.49
legalize_change
count_moved legalization
puts $summary "tap buffers: [llength $tap_buffers]"
puts $summary "base gates resized in place: [dict size $resized_cells]"

# Metal fill goes, and comes back after routing over the same areas as in
# the base
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# Base nets already over the rounds' target without fill, before the change
# is routed, which the rounds leave to the base
set extracted_target 0.44
set_max_transition $extracted_target [current_design]
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
set base_over [dict create]
foreach {pin slew} [slew_violators] {
    set entry [pin_driver $pin]
    if {$entry ne ""} {
        dict set base_over [[lindex $entry 0] getName] 1
    }
}
set_max_transition 0.5 [current_design]
puts $summary "base drivers over $extracted_target ns before the change is routed: [dict size $base_over]"

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
reroute_change
route_without_cells $::env(REPORTS_DIR)/eco_drc.rpt

# Rounds on the extracted routes: what still breaks the limit is sized,
# legalized and routed again, until a round finds nothing to change.
for {set round 0} {$round < 12} {incr round} {
    global_route -start_incremental
    # Late rounds only resize, so that each round disturbs less than the one
    # before. The target leaves room for the metal fill, which comes last and
    # adds to every net's load.
    set changes [size_change -extracted $extracted_target [expr {$round < 5}]]
    incr changes [time_change]
    if {$changes == 0} {
        global_route -end_incremental
        break
    }
    legalize_change
    count_moved "round $round"
    reroute_change
    route_without_cells $::env(REPORTS_DIR)/eco_drc.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt
count_moved routing

filler_placement -prefix ECO_FILLER_ $FILL_CELLS
check_placement -verbose
fill_core_metal
global_connect

# What changed
set moved 0
set removed 0
foreach {name place} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        if {![string match FILLER_* $name]} {
            puts $summary "removed: $name"
        }
        continue
    }
    if {[lrange [list {*}[$inst getLocation] [$inst getOrient]] 0 2] ne [lrange $place 0 2]} {
        incr moved
        puts $summary "moved: $name"
    } elseif {[[$inst getMaster] getName] ne [lindex $place 3]} {
        puts $summary "resized: $name [lindex $place 3] -> [[$inst getMaster] getName]"
    }
}
puts $summary "cells added: [llength $added_cells]"
puts $summary "spares used: [llength $spare_cells]"
puts $summary "base cells moved: $moved"
puts $summary "base cells removed: $removed (filler cells in the regions: $removed_fillers)"
foreach name $added_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $summary [format "added %-56s %-28s %9.2f %9.2f %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] \
        [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}]]
}
foreach name $spare_cells {
    puts $summary "spare used: $name"
}


set chains [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chains [format "%-6s %-9s %7s  %-48s %s" chain clock length first last]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set order [trace_chain $chain]
    set clock [expr {$chain == $AXI_CHAIN ? $AXI_CLOCK_PORT : $CORE_CLOCK_PORT}]
    puts $chains [format "%-6d %-9s %7d  %-48s %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chains
close $summary

save_stage eco
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_db $::env(RESULTS_DIR)/final.odb

# Routed checks and timing
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.rpt
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage final
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 10 -digits 3 -corner $FAST_CORNER
report_checks -path_delay max -to [get_pins -of_objects [get_cells $NCO_FREQUENCY_CELLS] -filter "name == D"] -digits 3 -fields {slew cap fanout}
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_register_file.irq_status*] -filter "name == D"] -digits 3 -fields {slew cap fanout}
report_checks -path_delay max -through [get_nets {eco_clamp_flag eco_flag_clear}] -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
