# Clock trees for clk_core and clk_axi

source [file join [file dirname [info script]] load.tcl]

open_stage detail_place -corners both

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# The SRAM clock pins stay on their nets, so the tree builder balances them
# with the registers of the same gated clock (3.8 to 4.2 ns against a
# register mean of 3.95 ns at the slow corner). Taken off the tree and hung
# on leaf nets afterwards, they broke the slew limit on the capture column.
set tree_options {}
if {$CTS_BUF_DISTANCE > 0} {
    lappend tree_options -distance_between_buffers $CTS_BUF_DISTANCE
}
clock_tree_synthesis -root_buf $CTS_ROOT_BUF -buf_list $CTS_BUF_LIST -max_skew $CTS_MAX_SKEW {*}$tree_options

# clk_axi delayed to clk_core
# The two clocks are edge-aligned at their ports and timed together, but
# the AXI tree is far smaller, so its registers would be clocked about
# 1.7 ns before the core's and every AXI to register-file path would miss
# hold. Delay cells go in at the clk_axi port until the mean arrivals at the
# registers are within one cell delay of each other: all registers of each
# clock, or with CLOCK_BALANCE_SINKS crossing only those that exchange data
# with the other clock.
set clock_tree_built 1
estimate_parasitics -placement

# Clock pins of the registers of one clock that take data from the other or
# give data to it. The constraints name each clock after its port.
proc crossing_clock_pins {clock other} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set found [dict create]
    set ends [get_fanout -from [all_registers -clock [get_clocks $other] -output_pins] -endpoints_only -flat]
    set starts [get_fanin -to [all_registers -clock [get_clocks $other] -data_pins] -startpoints_only -flat]
    foreach pin [concat $ends $starts] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [dict exists $clock_pins [get_full_name $cell]]} {
            dict set found [get_full_name $cell] [dict get $clock_pins [get_full_name $cell]]
        }
    }
    if {[dict size $found] == 0} {
        error "cts: no $clock register exchanges data with $other"
    }
    return [dict values $found]
}

# Mean late arrival at a set of clock pins
proc mean_arrival_at {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

if {$CLOCK_BALANCE_SINKS eq "crossing"} {
    set core_crossing [crossing_clock_pins $CORE_CLOCK_PORT $AXI_CLOCK_PORT]
    set axi_crossing [crossing_clock_pins $AXI_CLOCK_PORT $CORE_CLOCK_PORT]
    puts "cts: [llength $core_crossing] $CORE_CLOCK_PORT and [llength $axi_crossing] $AXI_CLOCK_PORT registers at the crossing"
}

proc clock_gap {} {
    global SLOW_CORNER CORE_CLOCK_PORT AXI_CLOCK_PORT CLOCK_BALANCE_SINKS core_crossing axi_crossing
    if {$CLOCK_BALANCE_SINKS eq "crossing"} {
        return [expr {[mean_arrival_at $core_crossing] - [mean_arrival_at $axi_crossing]}]
    }
    expr {[mean_clock_arrival $CORE_CLOCK_PORT $SLOW_CORNER] - [mean_clock_arrival $AXI_CLOCK_PORT $SLOW_CORNER]}
}
set gap [clock_gap]
puts [format "cts: %s arrives %.3f ns after %s" $CORE_CLOCK_PORT $gap $AXI_CLOCK_PORT]
set axi_port [$block findBTerm $AXI_CLOCK_PORT]
lassign [$axi_port getFirstPinLocation] found port_x port_y

# The delay cells all go in at one point and are spread only by the
# legalization at the end of this stage. Where CLOCK_BALANCE_LEGAL is set,
# each is legalized before the gap is measured, because in the two-lane
# derivative the spread chain made clk_axi 0.11 ns later than measured.
proc measure_gap {} {
    global CLOCK_BALANCE_LEGAL
    if {$CLOCK_BALANCE_LEGAL} {
        detailed_placement
    }
    estimate_parasitics -placement
    clock_gap
}

set delay_cells 0
while {$gap > $CLOCK_BALANCE_STEP / 2 && $delay_cells < 40} {
    insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $CLOCK_DELAY_CELL \
        -location [list [microns $port_x] [expr {[microns $port_y] - 20}]] -buffer_name clk_axi_delay
    incr delay_cells
    set gap [measure_gap]
}
puts [format "cts: %d delay cells on %s, gap now %.3f ns" $delay_cells $AXI_CLOCK_PORT $gap]

# Port budgets from the tree
# The SDC is read again with the tree built, so that every port delay
# counts from the mean clock arrival at the registers.
read_constraints $::env(SDC_FILE)
limit_clock_slew
estimate_parasitics -placement

report_clock_skew -digits 3

report_stage cts
report_checks -path_delay min -digits 3 -group_path_count 5 -fields {slew cap}
report_checks -path_delay max -digits 3 -group_path_count 5

# Tree buffers of the tracking fence
# The tree builder places its buffers among their sinks, but a cell outside
# the fence's group is kept out of the fence, so legalization pushed the
# buffers of fenced registers to its edge, away from their sinks, and their
# nets broke the clock slew limit. A tree buffer whose sinks all belong to
# the fence joins it at the centre of its sinks; a buffer above follows once
# its own sinks have joined.
set fence [$block findGroup tracking_path]
if {$fence ne "NULL"} {
    set box [lindex [[$fence getRegion] getBoundaries] 0]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
                continue
            }
            set sinks {}
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] > 0} {
                    set outside 1
                }
                foreach sink [$net getITerms] {
                    if {[$sink getInst] ne $inst} {
                        lappend sinks [$sink getInst]
                    }
                }
            }
            if {$outside || [llength $sinks] == 0} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach sink $sinks {
                if {[$sink getGroup] ne $fence} {
                    set outside 1
                    break
                }
                lassign [$sink getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            if {$outside} {
                continue
            }
            set master [$inst getMaster]
            set x [expr {round($sum_x / [llength $sinks])}]
            set y [expr {round($sum_y / [llength $sinks])}]
            set x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
            set y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
            $inst setLocation $x $y
            $fence addInst $inst
            incr joined
            set changed 1
        }
    }
    puts "cts: $joined tree buffers join the tracking fence"
}

# Legal placement
regroup_by_location
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect
check_constraints
save_stage cts
write_def $::env(RESULTS_DIR)/cts.def
