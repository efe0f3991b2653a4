# scan_en against the shift period on a routed layout at one corner

set corner $::env(SCAN_ENABLE_CORNER)
if {[string match ss_* $corner]} {
    set side max
    set check setup
} elseif {[string match ff_* $corner]} {
    set side min
    set check hold
} else {
    error "scan_enable_timing: unknown corner $corner"
}
file delete $::env(SCAN_ENABLE_REPORT)

# Inputs
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_views [lsort [glob -nocomplain $::env(SCAN_ENABLE_SRAM_VIEWS)]]
if {[llength $sram_views] == 0} {
    error "scan_enable_timing: no SRAM views match $::env(SCAN_ENABLE_SRAM_VIEWS)"
}
foreach file [list $cell_library {*}$sram_views $::env(SCAN_ENABLE_NETLIST) $::env(SCAN_ENABLE_SPEF) $::env(SCAN_ENABLE_SDC)] {
    if {![file isfile $file]} {
        error "scan_enable_timing: missing file $file"
    }
}

# Design
read_liberty $cell_library
foreach lib $sram_views {
    read_liberty $lib
}
read_verilog $::env(SCAN_ENABLE_NETLIST)
link_design carrier_recovery
read_spef $::env(SCAN_ENABLE_SPEF)
set clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]

# Tester's budget
# The shift constraints hold scan_en at 1. Freed here, it falls after the last
# shift edge and the capture edge follows one shift period later, with
# test_mode still held at 1. The tester drives it from clk_core's edge, as it
# drives scan_in, and clk_axi runs at the same period with aligned edges, so
# the clk_axi registers are timed from that same edge with the uncertainty
# between the two clocks.
set shift_period [get_property [get_clocks clk_core] period]
if {[get_property [get_clocks clk_axi] period] != $shift_period} {
    error "scan_enable_timing: clk_axi does not run at clk_core's period $shift_period ns in $::env(SCAN_ENABLE_SDC)"
}
set input_delay [expr {$shift_period / 4}]
# a larger budget makes the negative run
if {[info exists ::env(SCAN_ENABLE_INPUT_DELAY)]} {
    set input_delay $::env(SCAN_ENABLE_INPUT_DELAY)
}
if {![string is double -strict $input_delay]} {
    error "scan_enable_timing: input delay $input_delay is no number"
}
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_input_delay {*}[at_mean_arrival clk_core] -max $input_delay $scan_enable
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $scan_enable

# Drivers without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {^Found \d+ unannotated drivers} $text]} {
    error "scan_enable_timing: report_parasitic_annotation gave no count"
}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
}

# scan_en tree and its loads
set loads 0
set drivers [list scan_en]
set queue [list [get_nets scan_en]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] == 0} {
            # antenna diodes
            continue
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            incr loads
            continue
        }
        foreach output $outputs {
            set output_net [get_nets -quiet -of_objects $output]
            # the router's antenna load gates drive nothing
            if {$output_net in {"" NULL} || [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]] == 0} {
                continue
            }
            lappend drivers [get_full_name $output]
            lappend queue $output_net
        }
    }
}
if {$loads == 0} {
    error "scan_enable_timing: scan_en reaches no register"
}
foreach driver $drivers {
    if {[dict exists $unannotated [string map {\\ {}} $driver]]} {
        error "scan_enable_timing: the SPEF has no parasitics for the net driven by $driver"
    }
}

proc figure {value what} {
    if {![string is double -strict $value] || !(abs($value) < 1e6)} {
        error "scan_enable_timing: no figure for $what"
    }
    return $value
}

# Worst path into every endpoint, for each transition at the port
set rows {}
set failures {}
set worst {}
foreach transition {fall rise} {
    set paths [find_timing_paths -${transition}_from $scan_enable -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "scan_enable_timing: no $check path from the $transition of scan_en"
    }
    if {[llength $paths] != $loads} {
        error "scan_enable_timing: [llength $paths] endpoints for the $transition of scan_en, and its tree has $loads loads"
    }

    # The path ends are freed by the next search, so each is read here.
    set counts {}
    set slacks {}
    set endpoints {}
    set ends {}
    foreach path $paths {
        set clock_name [get_name [get_property $path endpoint_clock]]
        set slack [figure [get_property $path slack] "a path from scan_en"]
        dict incr counts $clock_name
        if {![dict exists $slacks $clock_name] || $slack < [dict get $slacks $clock_name]} {
            dict set slacks $clock_name $slack
            dict set endpoints $clock_name [get_full_name [get_property $path endpoint]]
            dict set ends $clock_name $path
        }
    }

    foreach clock_name {clk_core clk_axi} {
        if {![dict exists $counts $clock_name]} {
            error "scan_enable_timing: the $transition of scan_en reaches no $clock_name register"
        }
        foreach point [get_property [dict get $ends $clock_name] points] {
            set pin [get_full_name [get_property $point pin]]
            if {[dict exists $unannotated [string map {\\ {}} $pin]]} {
                error "scan_enable_timing: the SPEF has no parasitics for the net driven by $pin"
            }
        }
        set slack [dict get $slacks $clock_name]
        set endpoint [dict get $endpoints $clock_name]
        lappend rows [format "%-5s %-9s %9d %8.3f  %s" $transition $clock_name [dict get $counts $clock_name] $slack $endpoint]
        if {$slack < 0} {
            lappend failures [format "%s into %s (%s) at %.3f ns" $transition $endpoint $clock_name $slack]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $transition $endpoint]
        }
    }
}

# Report
set report [open $::env(SCAN_ENABLE_REPORT) w]
puts $report "# scan_en at $corner, $check against the [format %.1f $shift_period] ns shift period"
puts $report [format "# input delay %.1f ns %s from clk_core's mean arrival, %d loads" \
    [expr {$side eq "max" ? $input_delay : 0.0}] $side $loads]
puts $report [format "#%-4s %-9s %9s %8s  %s" edge capture endpoints slack "worst endpoint"]
puts $report [join $rows \n]
if {[llength $failures] > 0} {
    puts $report "FAIL: negative $check slack, [join $failures {, }]"
    close $report
    error "scan_enable_timing: negative $check slack, [join $failures {, }]"
}
lassign $worst slack transition endpoint
puts $report [format "PASS: worst %s slack %.3f ns (%s into %s)" $check $slack $transition $endpoint]
close $report
