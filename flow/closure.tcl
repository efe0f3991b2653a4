# Closure on the routed database: antenna and slew misses that the router's own
# checks do not see

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
open_stage detail_route -corners both

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set rules [subst $CLOSURE_RC_RULES]

# Antennas
# The open router's check takes an SRAM pin's own gate area against the met4
# wire of its whole net, where the router's check takes the net's gates
# together and passes it. Each net that it lists is routed again on met1 to
# met3, which leaves met4 to the way into the pin.
set handle [open $::env(ANTENNA_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "closure: no net $name"
    }
    keep_on_layers [get_nets $name] met1-met3 0
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -verbose 1
puts "closure: [llength $names] nets routed again on met1 to met3"

# Cells that take another master on the routed database. The cells that
# legalization then moves, and the changed cells, have their nets routed
# again. Returns the count of those nets.
proc swap_and_route {insts master} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    foreach inst $insts {
        $inst swapMaster $master
    }
    return [legalize_and_route $insts $before]
}

# Legalization after a change, and routing again of the nets of the changed
# cells and of every cell that legalization moved. Cells absent from before
# count as changed.
proc legalize_and_route {insts before} {
    set block [ord::get_db_block]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    check_placement -verbose
    set nets {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $insts $inst] >= 0 || ![dict exists $before [$inst getName]]
                || [dict get $before [$inst getName]] ne [$inst getLocation]} {
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -verbose 1
    return [llength [lsort -unique $nets]]
}

# Constant outputs
# The flow does not time constant nets, so the synthesized buffer that drives
# a constant output port is never repaired, and sign-off reads its slew into
# the port's load. Where CONSTANT_PORT_DRIVER is set, those buffers take that
# cell.
if {$CONSTANT_PORT_DRIVER ne ""} {
    set drivers {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
            continue
        }
        foreach pin [[$port getNet] getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            foreach input [[$pin getInst] getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                foreach source [[$input getNet] getITerms] {
                    if {[$source isOutputSignal] && [[[$source getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                        lappend drivers [$pin getInst]
                    }
                }
            }
        }
    }
    set drivers [lsort -unique $drivers]
    foreach inst $drivers {
        puts "closure: [$inst getName] ([[$inst getMaster] getName]) drives a constant output, now $CONSTANT_PORT_DRIVER"
    }
    set routed [swap_and_route $drivers [[ord::get_db] findMaster $CONSTANT_PORT_DRIVER]]
    puts "closure: [llength $drivers] constant output drivers changed, $routed nets routed again"
}

# Root of the clk_axi tree
# The delay cells that balance clk_axi against clk_core stand at its port
# (flow/cts.tcl), so the last of them drives the wire to the tree's root
# buffer. Where CLOCK_ROOT_DRIVER is set, that delay cell takes it.
if {$CLOCK_ROOT_DRIVER ne ""} {
    set root [$block findInst clkbuf_0_$AXI_CLOCK_PORT]
    if {$root eq "NULL"} {
        error "closure: no root buffer clkbuf_0_$AXI_CLOCK_PORT"
    }
    set driver ""
    foreach pin [[[$root findITerm A] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq "" || ![string match clk_axi_delay* [$driver getName]]} {
        error "closure: the root buffer of $AXI_CLOCK_PORT is not driven by a delay cell"
    }
    puts "closure: [$driver getName] ([[$driver getMaster] getName]) drives the root of $AXI_CLOCK_PORT, now $CLOCK_ROOT_DRIVER"
    set routed [swap_and_route [list $driver] [[ord::get_db] findMaster $CLOCK_ROOT_DRIVER]]
    puts "closure: $routed nets routed again"
}

# Clock tree drivers
# The routed repair leaves the clock tree's cells as the tree builder chose
# them. Where CLOSURE_CLOCK_DRIVERS is set, each tree cell whose net is over
# CLOCK_MAX_SLEW at the closure's extraction takes the next larger cell of
# CTS_BUF_LIST, in up to three rounds. A cell that is already the largest is
# split instead: the tree builder places its cells as if wires ran straight,
# but clock nets route on met3 and met4 around the SRAMs, and one such net of
# three loads took 2,581 um of wire. Each load but the nearest then gets a
# copy of the cell of its own, fed from the same net; antenna diodes stay.
proc next_clock_cell {master_name} {
    global CTS_BUF_LIST
    set index [lsearch -exact $CTS_BUF_LIST $master_name]
    if {$index < 0} {
        return [lindex $CTS_BUF_LIST 0]
    }
    return [lindex $CTS_BUF_LIST [expr {$index + 1}]]
}

proc slow_clock_drivers {} {
    set block [ord::get_db_block]
    tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name pin_name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set pin [$inst findITerm $pin_name]
        set driver $inst
        if {![$pin isOutputSignal]} {
            set driver ""
            foreach other [[$pin getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver ne "" && ([string match clkbuf_* [$driver getName]] || [string match clk_axi_delay* [$driver getName]])} {
            lappend drivers $driver
        }
    }
    return [lsort -unique $drivers]
}

# Returns the count of nets routed again, or -1 where the cell has fewer than
# two loads to part.
proc split_clock_cell {driver} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    set input [[$driver findITerm A] getNet]
    set output [[$driver findITerm X] getNet]
    lassign [$driver getLocation] x y
    set loads {}
    set diodes {}
    foreach pin [$output getITerms] {
        if {[$pin getInst] eq $driver} {
            continue
        }
        lassign [[$pin getInst] getLocation] load_x load_y
        if {[string match *diode* [[[$pin getInst] getMaster] getName]]} {
            lappend diodes [list $load_x $load_y $pin]
        } else {
            lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $pin $load_x $load_y]
        }
    }
    if {[llength [$output getBTerms]] > 0 || [llength $loads] < 2} {
        return -1
    }
    set loads [lsort -real -index 0 $loads]
    # each antenna diode goes with the load nearest to it
    set diodes_of [dict create]
    foreach diode $diodes {
        lassign $diode diode_x diode_y diode_pin
        set nearest 0
        set best ""
        for {set i 0} {$i < [llength $loads]} {incr i} {
            lassign [lindex $loads $i] - - load_x load_y
            set distance [expr {abs($load_x - $diode_x) + abs($load_y - $diode_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $i
            }
        }
        dict lappend diodes_of $nearest $diode_pin
    }
    global_route -start_incremental
    set changed [list $driver]
    for {set index 1} {$index < [llength $loads]} {incr index} {
        lassign [lindex $loads $index] distance pin
        set name [$driver getName]_split_$index
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set net [odb::dbNet_create $block [$output getName]_split_$index]
        $net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $net
        set moved [list $pin]
        if {[dict exists $diodes_of $index]} {
            lappend moved {*}[dict get $diodes_of $index]
        }
        foreach moved_pin $moved {
            $moved_pin disconnect
            $moved_pin connect $net
            lappend changed [$moved_pin getInst]
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend changed $copy
        puts "closure: $name drives [[$pin getInst] getName] and [expr {[llength $moved] - 1}] antenna diodes, [expr {$distance / 1000.0}] um from [$driver getName]"
    }
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
    return [legalize_and_route [lsort -unique $changed] $before]
}

if {$CLOSURE_CLOCK_DRIVERS} {
    for {set round 1} {$round <= 3} {incr round} {
        extract_for_timing $rules
        set grown 0
        foreach driver [slow_clock_drivers] {
            set next [next_clock_cell [[$driver getMaster] getName]]
            if {$next eq ""} {
                set routed [split_clock_cell $driver]
                if {$routed < 0} {
                    puts "closure: round $round, [$driver getName] is the largest tree cell and has one load, left as it is"
                } else {
                    puts "closure: round $round, [$driver getName] ([[$driver getMaster] getName]) split by its loads, $routed nets routed again"
                    incr grown
                }
                continue
            }
            puts "closure: round $round, [$driver getName] ([[$driver getMaster] getName]) drives a clock net over its slew limit, now $next"
            set routed [swap_and_route [list $driver] [[ord::get_db] findMaster $next]]
            puts "closure: $routed nets routed again"
            incr grown
        }
        if {$grown == 0} {
            break
        }
    }
    extract_for_timing $rules
    puts "closure: [llength [slow_clock_drivers]] clock tree cells left over their slew limit"
}

# Slew
# Sign-off's extraction read hold buffers at output ports up to 5% over the
# 0.5 ns limit where the flow's read them under it, so the repair after
# routing runs once more against a tighter limit on data pins.
set_max_transition $CLOSURE_MAX_SLEW [current_design]
repair_after_routing $ROUTED_SETUP_MARGIN $ROUTED_HOLD_MARGIN $rules $CLOSURE_ANY_GAIN
detailed_route -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -verbose 1
check_antennas

# The reports count against the constraints' own limit again
set_max_transition $DATA_MAX_SLEW [current_design]
global_connect
save_stage closure
write_def $::env(RESULTS_DIR)/closure.def

extract_for_timing $rules
report_stage closure
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
