# Clock tree of a routed layout at one corner: its cells, insertion delay and skew

set corner $::env(CLOCK_CORNER)
if {[string match ss_* $corner]} {
    set side max
    set check setup
} elseif {[string match ff_* $corner]} {
    set side min
    set check hold
} else {
    error "clock_tree: unknown corner $corner"
}
file delete $::env(CLOCK_REPORT)

# Inputs
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_views [lsort [glob -nocomplain $::env(CLOCK_SRAM_VIEWS)]]
if {[llength $sram_views] == 0} {
    error "clock_tree: no SRAM views match $::env(CLOCK_SRAM_VIEWS)"
}
foreach file [list $cell_library {*}$sram_views $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
    if {![file isfile $file]} {
        error "clock_tree: missing file $file"
    }
}

# Design
read_liberty $cell_library
foreach lib $sram_views {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design carrier_recovery
read_spef $::env(CLOCK_SPEF)
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Drivers without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {^Found \d+ unannotated drivers} $text]} {
    error "clock_tree: report_parasitic_annotation gave no count"
}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
}

# Walk a clock's nets from its port. Returns the counts of buffers, inverters
# and clock gates, the pins that drive the tree's nets, and each sink reached
# with the number of inversions before it.
proc trace_clock {port sinks} {
    set counts [dict create buffer 0 inverter 0 gate 0 dangling 0]
    set drivers [list $port]
    set found {}
    set queue [list [list [get_nets $port] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue head]
        lassign $head net inversions
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $sinks $name]} {
                lappend found $name $inversions
                continue
            }
            set cell [get_cells -of_objects $pin]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {[llength $outputs] == 0} {
                # antenna diodes
                continue
            }
            # the router's antenna load gates, whose outputs drive nothing
            set driven 0
            foreach output $outputs {
                set output_net [get_nets -quiet -of_objects $output]
                # the timer gives NULL for a pin with no net
                if {$output_net ni {"" NULL} && [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]] > 0} {
                    set driven 1
                }
            }
            if {!$driven} {
                dict incr counts dangling
                continue
            }
            set next $inversions
            if {[get_property $cell is_clock_gate]} {
                dict incr counts gate
            } elseif {[get_property $cell is_inverter]} {
                dict incr counts inverter
                incr next
            } elseif {[get_property $cell is_buffer]} {
                dict incr counts buffer
            } else {
                error "clock_tree: $name ([get_property $cell ref_name]) is on the clock network but is no buffer, inverter, clock gate or register"
            }
            foreach output $outputs {
                lappend drivers [get_full_name $output]
                lappend queue [list [get_nets -of_objects $output] $next]
            }
        }
    }
    return [list $counts $drivers $found]
}

proc figure {value what} {
    if {![string is double -strict $value] || !(abs($value) < 1e6)} {
        error "clock_tree: no figure for $what"
    }
    return $value
}

# Skew as the timer reports it, with uncertainty and CRPR. Its -clocks option
# fails in this OpenSTA (it reads an unset variable), so one report covers
# every clock and is split here.
with_output_to_variable text [list report_clock_skew -$check -digits 3]
set reported_skew {}
foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> clock_name
    if {[regexp "^\\s*(\\S+) $check skew" $line -> skew]} {
        dict set reported_skew $clock_name $skew
    }
}

set rows {}
foreach clock_name {clk_core clk_axi} {
    # Register and macro clock pins
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    if {[dict size $sinks] == 0} {
        error "clock_tree: no register or macro clock pin on $clock_name"
    }

    # Tree
    lassign [trace_clock $clock_name $sinks] counts drivers found
    if {[llength $found] / 2 != [dict size $sinks]} {
        error "clock_tree: the walk from $clock_name reached [expr {[llength $found] / 2}] of [dict size $sinks] clock pins"
    }
    foreach driver $drivers {
        if {[dict exists $unannotated [string map {\\ {}} $driver]]} {
            error "clock_tree: the SPEF has no parasitics for the net driven by $driver"
        }
    }

    # Insertion delay
    set arrivals {}
    set macro_pins 0
    foreach {name inversions} $found {
        set pin [dict get $sinks $name]
        set edge [expr {$inversions % 2 ? "fall" : "rise"}]
        foreach min_max {min max} {
            dict set arrival_at $name $min_max [figure [get_property $pin arrival_${min_max}_$edge] "the arrival at $name"]
        }
        lappend arrivals [dict get $arrival_at $name $side]
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            incr macro_pins
        }
    }
    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set mean_arrival $clock_name $mean
    if {![dict exists $reported_skew $clock_name]} {
        error "clock_tree: report_clock_skew gave no $check skew for $clock_name"
    }

    lappend rows [format "%-8s %7d %9d %5d %5d %9d %10d %7.3f %7.3f %7.3f %7.3f %9.3f" \
        $clock_name [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] \
        [dict get $counts dangling] \
        [expr {[llength $arrivals] - $macro_pins}] $macro_pins $minimum $mean $maximum \
        [expr {$maximum - $minimum}] [figure [dict get $reported_skew $clock_name] "the $check skew of $clock_name"]]
}

# Crossing register pairs
# Every launching clock pin is searched alone with one path to each endpoint,
# so the timer gives each register pair that it checks exactly once, after
# case analysis and exceptions. The launching pins are taken from the
# structural fan-in of the capture registers, which only narrows the search.
set path_limit 100000
proc crossing_pairs {launch capture} {
    global side path_limit
    set launch_pins {}
    foreach pin [all_registers -clock [get_clocks $launch] -clock_pins] {
        dict set launch_pins [get_full_name $pin] $pin
    }
    set capture_clock [get_clocks $capture]
    set capture_registers [all_registers -clock $capture_clock]
    set capture_inputs [concat [all_registers -clock $capture_clock -data_pins] [all_registers -clock $capture_clock -async_pins]]

    set pairs {}
    foreach start [get_fanin -to $capture_inputs -startpoints_only -flat] {
        set launch_pin [get_full_name $start]
        if {![dict exists $launch_pins $launch_pin]} {
            continue
        }
        set ends [find_timing_paths -from $start -to $capture_registers -path_delay $side \
            -group_path_count $path_limit -endpoint_path_count 1]
        if {[llength $ends] >= $path_limit} {
            error "clock_tree: $path_limit or more endpoints from $launch_pin"
        }
        foreach end $ends {
            if {[get_name [$end target_clk]] ne $capture} {
                error "clock_tree: a path from $launch_pin ends on [get_name [$end target_clk]], not $capture"
            }
            dict set pairs [list $launch_pin [get_full_name [[$end target_clk_path] pin]]] 1
        }
    }
    if {[dict size $pairs] == 0} {
        error "clock_tree: no timed path from a $launch register to a $capture register"
    }
    return [lsort [dict keys $pairs]]
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc arrival {pin min_max} {
    global arrival_at
    if {![dict exists $arrival_at $pin]} {
        error "clock_tree: $pin is on a crossing but was not reached from its clock port"
    }
    dict get $arrival_at $pin $min_max
}

# The two clocks enter on separate ports and share no clock path for the timer
# to credit back, so a check takes the whole capture tree from the other side
# of the derate. The rows after the difference give the pairs as the check
# sees them.
set other [expr {$side eq "max" ? "min" : "max"}]
set other_name [expr {$other eq "min" ? "early" : "late"}]

set crossing_rows {}
set extreme_rows {}
set capturing_rows {}
foreach {launch capture} {clk_axi clk_core clk_core clk_axi} {
    set pairs [crossing_pairs $launch $capture]
    set values [dict create launch {} capture {} difference {} capture_$other_name {} difference_$other_name {}]
    set capturing {}
    foreach pair $pairs {
        lassign $pair launch_pin capture_pin
        set launch_time [arrival $launch_pin $side]
        dict lappend values launch $launch_time
        dict lappend values capture [arrival $capture_pin $side]
        dict lappend values difference [expr {[arrival $capture_pin $side] - $launch_time}]
        dict lappend values capture_$other_name [arrival $capture_pin $other]
        dict lappend values difference_$other_name [expr {[arrival $capture_pin $other] - $launch_time}]
        dict set capturing $capture_pin [arrival $capture_pin $side]
    }

    dict for {quantity list} $values {
        lappend crossing_rows [format "%-9s %-9s %6d %-16s %7.3f %7.3f %7.3f" \
            $launch $capture [llength $pairs] $quantity {*}[spread $list]]
    }

    foreach quantity [list difference difference_$other_name] {
        set differences [dict get $values $quantity]
        set order [lsort -real -indices $differences]
        foreach extreme {minimum maximum} index [list [lindex $order 0] [lindex $order end]] {
            lappend extreme_rows [format "%-9s %-9s %-16s %-7s %10.3f %s %s" \
                $launch $capture $quantity $extreme [lindex $differences $index] {*}[lindex $pairs $index]]
        }
    }

    if {[info exists ::env(CLOCK_CROSSING_BOUND)] && $::env(CLOCK_CROSSING_BOUND) ne ""} {
        lappend bound_checks [list $launch $capture {*}[spread [dict get $values difference]]]
    }

    set capturing_mean [lindex [spread [dict values $capturing]] 1]
    set clock_mean [dict get $mean_arrival $capture]
    lappend capturing_rows [format "%-9s %-9s %9d %7.3f %7.3f %10.3f" \
        $capture $launch [dict size $capturing] $capturing_mean $clock_mean [expr {$capturing_mean - $clock_mean}]]
}

# Report
set report [open $::env(CLOCK_REPORT) w]
puts $report "# clock tree at $corner, [expr {$side eq "max" ? "late" : "early"}] arrivals of the rising clock edge (ns)"
puts $report "# skew is maximum minus minimum arrival, $check is report_clock_skew -$check"
puts $report "# loads are the router's antenna load gates on clock nets, whose outputs drive nothing"
puts $report [format "#%-7s %7s %9s %5s %5s %9s %10s %7s %7s %7s %7s %9s" \
    clock buffers inverters gates loads registers macro_pins minimum mean maximum skew $check]
puts $report [join $rows \n]
puts $report "# crossings are the register pairs that the timer checks from one clock to the other, with the"
puts $report "# arrivals above at each pair's launching and capturing clock pins, and capture minus launch"
puts $report "# the ${other_name} rows take the capture clock's $other_name arrival, as the $check check does"
puts $report [format "#%-8s %-9s %6s %-16s %7s %7s %7s" launch capture pairs quantity minimum mean maximum]
puts $report [join $crossing_rows \n]
puts $report [format "#%-8s %-9s %-16s %-7s %10s %s %s" launch capture quantity extreme difference launch_pin capture_pin]
puts $report [join $extreme_rows \n]
puts $report "# capturing registers of the crossings against the mean of their clock above"
puts $report [format "#%-8s %-9s %9s %7s %7s %10s" clock from capturing mean clock difference]
puts $report [join $capturing_rows \n]

# Bound on the arrival difference at the crossing pairs, where a
# configuration's plan states one
if {[info exists bound_checks]} {
    set bound $::env(CLOCK_CROSSING_BOUND)
    set failed 0
    foreach check $bound_checks {
        lassign $check launch capture minimum mean maximum
        set verdict [expr {abs($minimum) <= $bound && abs($maximum) <= $bound ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts $report [format "crossing bound: %s, %s to %s from %.3f to %.3f ns (bound %.3f ns either way)" \
            $verdict $launch $capture $minimum $maximum $bound]
    }
}
close $report
if {[info exists failed] && $failed} {
    error "clock_tree: the arrival difference at the crossings exceeds $bound ns"
}
