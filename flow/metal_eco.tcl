# Metal-only change of the second revision: ID reads revision 2
#
# We start from the clamp stage's routed database and change only wires. Each
# read-view bit in which the new ID differs from the old one is rebuilt by a
# spare multiplexer that is already placed in the AXI register region: its
# select takes a net that carries the ID decode, one data input takes the old
# read view and the other the new bit, and its output takes the old read
# view's place at the gate in front of the response flop. No cell is added,
# removed, moved or resized, and the fill cells stay.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] metal_fill.tcl]

set clock_tree_built 1
read_db $::env(CLAMP_DIR)/final.odb
read_corner_libraries
set_dont_use $DONT_USE_CELLS
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(SDC_FILE)
limit_clock_slew
source $::env(ID_TAPS)

set db [ord::get_db]
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/metal_summary.txt w]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spare_prefix spare_axi

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cells and wires before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set wires_before [dict create]
foreach net [$block getNets] {
    dict set wires_before [$net getName] [wire_shape $net]
}

# Slack of the changed paths
# Setup at the slow corner and hold at the fast one, at the D pins of the
# response flops whose bit changes
proc flop_pin {flop} {
    return [sta::db_to_sta_pin [[inst_named $flop] findITerm D]]
}

proc endpoint_slack {pin path_delay corner} {
    set path [find_timing_paths -to $pin -path_delay $path_delay -corner $corner]
    if {$path eq ""} {
        error "metal: no timed path to [get_full_name $pin]"
    }
    return [get_property $path slack]
}

proc changed_path_slack {label} {
    global id_changes SLOW_CORNER FAST_CORNER summary
    set worst_setup ""
    set worst_hold ""
    foreach change $id_changes {
        lassign $change bit value flop
        set pin [flop_pin $flop]
        set setup [endpoint_slack $pin max $SLOW_CORNER]
        set hold [endpoint_slack $pin min $FAST_CORNER]
        puts $summary [format "%-6s bit %2d  setup %7.3f ns (%s)  hold %7.3f ns (%s)  %s" \
            $label $bit $setup $SLOW_CORNER $hold $FAST_CORNER [get_full_name $pin]]
        if {$worst_setup eq "" || $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    return [list $worst_setup $worst_hold]
}

extract_for_timing $rules
changed_path_slack before
foreach change $id_changes {
    report_checks -path_delay max -to [flop_pin [lindex $change 2]] -corner $SLOW_CORNER -digits 3 -fields {slew cap fanout}
}

# The ID decode
# The new loads hang on a net that carries the decode, so its driver must be
# strong: an inverter of drive 1, the nearest copy, gave 0.75 ns of slew on
# the first try. Of the copies driven with strength 4 or more we take the one
# whose pins lie nearest to the changed gates; a copy that carries the
# complement costs 100 um more, since its new bit 1 then needs the tie
# cell's high output.
proc drive_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> drive]} {
            return $drive
        }
    }
    return 0
}

set gates [lmap change $id_changes {inst_named [lindex $change 3]}]
set min_drive [expr {[info exists ::env(DECODE_MIN_DRIVE)] ? $::env(DECODE_MIN_DRIVE) : 4}]
set decode ""
foreach candidate $id_decode_candidates {
    lassign $candidate name inverted
    set net [net_named $name]
    set reach 0
    foreach gate $gates {
        set nearest ""
        foreach iterm [$net getITerms] {
            set d [distance [$iterm getInst] $gate]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        set reach [expr {$reach + $nearest}]
    }
    set cost [expr {$reach + ($inverted ? [dbu 100] : 0)}]
    set strong [expr {[drive_of $net] >= $min_drive}]
    puts $summary [format "decode candidate %-24s %s drive %d, %.1f um to the gates" \
        $name [expr {$inverted ? "complement" : "true      "}] [drive_of $net] [microns $reach]]
    if {$decode eq "" || $strong > $decode_strong || ($strong == $decode_strong && $cost < $decode_cost)} {
        set decode [list $net $inverted]
        set decode_cost $cost
        set decode_strong $strong
    }
}
lassign $decode decode_net decode_inverted
puts $summary "ID decode: [$decode_net getName] ([expr {$decode_inverted ? "complement" : "true"}]), [format %.1f [microns $decode_cost]] um to the gates"

# Spare multiplexers
set spares {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__mux2_2"} {
        lappend spares $inst
    }
}
set tie_low [net_named ${spare_prefix}_tie_low]
set tie_cell [inst_named ${spare_prefix}_tie]

proc tie_high {} {
    global block tie_cell spare_prefix
    set iterm [$tie_cell findITerm HI]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block ${spare_prefix}_tie_high]
    }
    return [$iterm getNet]
}

# Pins whose nets change, to reroute them afterwards
set changed_nets [dict create [$tie_low getName] $tie_low [$decode_net getName] $decode_net]

global_route -start_incremental
foreach change $id_changes {
    lassign $change bit value flop gate_name pin read_name gated
    set gate [inst_named $gate_name]
    set read_net [net_named $read_name]
    if {[[$gate findITerm $pin] getNet] ne $read_net} {
        error "metal: $gate_name/$pin is not on $read_name"
    }
    set spare ""
    foreach candidate $spares {
        set free 1
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_low} {
                set free 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free && ($spare eq "" || [distance $candidate $gate] < [distance $spare $gate])} {
            set spare $candidate
        }
    }
    if {$spare eq ""} {
        error "metal: no free spare multiplexer in the AXI register region for bit $bit"
    }

    # select on the decode; the data input that the decode selects gets the
    # new bit, the other the old read view
    if {$decode_inverted} {
        set keep_pin A1
        set new_pin A0
    } else {
        set keep_pin A0
        set new_pin A1
    }
    # A read view that synthesis merged with execute gets execute for a 1, so
    # that the register still holds between requests
    if {$value && $gated} {
        set new_net ""
        foreach candidate $id_execute_candidates {
            lassign $candidate name inverted
            set net [net_named $name]
            if {$inverted} {
                continue
            }
            foreach iterm [$net getITerms] {
                set d [distance [$iterm getInst] $spare]
                if {$new_net eq "" || $d < $execute_distance} {
                    set new_net $net
                    set execute_distance $d
                }
            }
        }
        if {$new_net eq ""} {
            error "metal: no net carries execute for bit $bit"
        }
    } elseif {$value} {
        set new_net [expr {$decode_inverted ? [tie_high] : $decode_net}]
    } else {
        set new_net $tie_low
    }
    $spare setDoNotTouch 0
    foreach {spare_pin net} [list S $decode_net $keep_pin $read_net $new_pin $new_net] {
        [$spare findITerm $spare_pin] disconnect
        [$spare findITerm $spare_pin] connect $net
        dict set changed_nets [$net getName] $net
    }
    set out_net [odb::dbNet_create $block eco_id_read_$bit]
    [$spare findITerm X] connect $out_net
    [$gate findITerm $pin] disconnect
    [$gate findITerm $pin] connect $out_net
    dict set changed_nets [$out_net getName] $out_net
    dict set changed_nets [$read_net getName] $read_net
    puts $summary [format "bit %d to %d: %s (%.1f um from %s) S=%s %s=%s %s=%s, X drives %s/%s" \
        $bit $value [$spare getName] [microns [distance $spare $gate]] $gate_name \
        [$decode_net getName] $keep_pin $read_name $new_pin [$new_net getName] $gate_name $pin]
    set spares [lsearch -all -inline -not -exact $spares $spare]
}

# Routing
# Metal fill goes, and comes back after routing over the same areas. Only the
# changed nets lose their wires; the router may still move neighbours.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
route_without_cells $::env(REPORTS_DIR)/metal_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.rpt
fill_core_metal
global_connect

# No cell may differ from the clamp stage's
set differences 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts $summary "added: $name"
        incr differences
    } elseif {[dict get $cells_before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        puts $summary "changed: $name"
        incr differences
    }
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        puts $summary "removed: $name"
        incr differences
    }
}
if {$differences > 0} {
    close $summary
    error "metal: $differences cells added, removed, moved or resized"
}

# Nets whose wires changed, with their lengths
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
    set after [wire_shape $net]
    if {$before ne $after} {
        incr rerouted
        puts $summary [format "rerouted %-48s %9.1f um -> %9.1f um" $name \
            [expr {$before eq "" ? 0.0 : [microns [lindex $before 0]]}] [expr {$after eq "" ? 0.0 : [microns [lindex $after 0]]}]]
    }
}
puts $summary "nets rerouted: $rerouted"
puts $summary "spares used: [llength $id_changes]"

# Timing after the change
extract_for_timing $rules
lassign [changed_path_slack after] setup hold
foreach change $id_changes {
    report_checks -path_delay max -to [flop_pin [lindex $change 2]] -corner $SLOW_CORNER -digits 3 -fields {slew cap fanout}
    report_checks -path_delay min -to [flop_pin [lindex $change 2]] -corner $FAST_CORNER -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_stage metal
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
close $summary
if {$setup < 0 || $hold < 0 || $limits > 0} {
    error [format "metal: the spares miss timing (setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations), with the decode %.1f um from the gates" \
        $setup $hold $limits [microns $decode_cost]]
}

save_stage metal
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_db $::env(RESULTS_DIR)/final.odb
