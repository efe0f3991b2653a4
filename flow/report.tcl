# Timing at the slow corner, utilization and congestion after placement

source [file join [file dirname [info script]] load.tcl]

open_stage detail_place -sdc $::env(REPORT_SDC_FILE)

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
estimate_parasitics -placement

set summary [open $::env(REPORTS_DIR)/placement_summary.txt w]

# Setup
set worst [worst_slack -max]
set total [total_negative_slack -max]
puts $summary [format "setup WNS %.3f ns (target %.2f), TNS %.3f ns" $worst $SETUP_SLACK_TARGET $total]
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3

# Paths into the NCO frequency register
# By start: the rate advance from the frequency and rate registers, the
# loop's load from the rest of the loop filter, and any other writer (the
# handoff, sample enables) from outside it.
set frequency_pins [get_pins -of_objects [get_cells $NCO_FREQUENCY_CELLS] -filter "name == D"]
set advance_names [lmap cell [get_cells [concat $NCO_FREQUENCY_CELLS $NCO_RATE_CELLS]] {get_full_name $cell}]
set starts [dict create "rate advance" {} "loop load" {} "other writers" {}]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {$name in $advance_names} {
        dict lappend starts "rate advance" $cell
        continue
    }
    set group "other writers"
    foreach pattern $LOOP_FILTER_PATTERNS {
        if {[string match $pattern $name]} {
            set group "loop load"
        }
    }
    dict lappend starts $group $cell
}
dict for {label cells} $starts {
    set path [lindex [find_timing_paths -from $cells -to $frequency_pins -path_delay max] 0]
    if {$path eq ""} {
        puts $summary "NCO frequency register, $label: no path"
        continue
    }
    # The constraints bound these paths at the period less the reserve, so the
    # slack against the clock is the reported slack plus the reserve.
    set slack [get_property $path slack]
    puts $summary [format "NCO frequency register, %s: slack %.3f ns against the clock (target %.1f), from %s" \
        $label [expr {$slack + $NCO_SLACK_TARGET}] $NCO_SLACK_TARGET [get_full_name [get_property $path startpoint]]]
    report_checks -from $cells -to $frequency_pins -path_delay max -fields {slew cap fanout} -digits 3
}

# Utilization
# As planned, the synthesized cells with scan and the macros over the core;
# after placement also with taps, port buffers and repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set areas [dict create macro 0.0 tap 0.0 added 0.0 synthesized 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set areas macro [expr {[dict get $areas macro] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict set areas tap [expr {[dict get $areas tap] + $area}]
    } elseif {[string match spare_* [$inst getName]] || [$inst getSourceType] eq "TIMING"} {
        dict set areas added [expr {[dict get $areas added] + $area}]
    } else {
        dict set areas synthesized [expr {[dict get $areas synthesized] + $area}]
    }
}
dict with areas {
    puts $summary [format "core %.0f um2, macros %.0f um2, cells %.0f um2, taps %.0f um2, spares and repair %.0f um2" \
        $core_area $macro $synthesized $tap $added]
    puts $summary [format "utilization %.2f%% placed (all cells and macros over the core)" \
        [expr {100.0 * ($macro + $synthesized + $tap + $added) / $core_area}]]
}
report_design_area

# Congestion
# A trial global route, which is not saved, gives the overflow that the
# routing stage will start from.
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

close $summary
