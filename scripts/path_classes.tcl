# Worst path of each path class, the worst endpoints and the totals, at one corner
#
#   CLASS_NETLIST=... CLASS_SRAM_VIEWS='dir/*.lib' CLASS_CORNER=ss_100C_1v60 CLASS_SDC_DIR=dir
#   [CLASS_SPEF=...] [CLASS_IDEAL=1] CLASS_DELAY=max|min CLASS_OUT=dir  sta -no_splash -exit path_classes.tcl

set corner $::env(CLASS_CORNER)
set delay $::env(CLASS_DELAY)
set out $::env(CLASS_OUT)
set ideal [expr {[info exists ::env(CLASS_IDEAL)] && $::env(CLASS_IDEAL)}]
file mkdir $out

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(CLASS_SRAM_VIEWS)]] {
    read_liberty $lib
}
read_verilog $::env(CLASS_NETLIST)
link_design carrier_recovery
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
}

# The constraints source their interface file relative to the working folder
cd $::env(CLASS_SDC_DIR)
if {!$ideal} {
    set clock_tree_built 1
}
read_sdc constraints/func.sdc
if {!$ideal} {
    set_propagated_clock [all_clocks]
}

# Reset release is timed as sign-off times it. The synthesized netlist has
# no reset tree yet, so its recovery checks say nothing and are left off.
set sta_recovery_removal_checks_enabled [expr {!$ideal}]

# Path classes by endpoint, with startpoints where a class needs them
set discriminator u_tracking.u_loop_discriminator
set filter u_tracking.u_loop_filter
set lanes u_rate_search.g_lane*.u_lane
proc macro_inputs {pattern} {
    get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"
}
set classes [list \
    "loop 1" [get_cells -quiet "$discriminator.c1_*"] {} \
    "loop 2" [get_cells -quiet "$discriminator.c2_*"] {} \
    "loop 3" [get_cells -quiet "$discriminator.fll_error* $discriminator.pll_error* $discriminator.out_valid*"] {} \
    "loop 4" [get_cells -quiet "$filter.fll_acc_* $filter.fll_vel_* $filter.pll_acc_* $filter.pll_vel_* $filter.pll_phase_* $filter.c4_valid*"] {} \
    "loop 5" [get_cells -quiet "$filter.c5_*"] {} \
    "loop 6" [get_cells -quiet "$filter.c6_*"] {} \
    "loop 7" [get_cells -quiet "$filter.c7_*"] {} \
    "loop 8" [get_cells -quiet "$filter.c8_*"] {} \
    "loop 9" [get_cells -quiet "$filter.freq* $filter.rate* $filter.correction*"] {} \
    "NCO phase" [get_cells -quiet u_tracking.u_carrier_nco.phase*] {} \
    "FFT butterfly registers" [get_cells -quiet "u_fft_engine.partial_* u_fft_engine.product* u_fft_engine.result* u_fft_engine.sum_* u_fft_engine.diff_* u_fft_engine.keep_* u_fft_engine.twiddle_* u_fft_engine.bank*_wr_* u_fft_engine.bank*_rd_addr*"] {} \
    "FFT bank writes (SRAM pins)" [macro_inputs u_fft_engine.u_bank*.u_macro] {} \
    "FFT bank read (SRAM to wrapper)" [get_cells -quiet u_fft_engine.u_bank*.rd_data*] [get_cells -quiet u_fft_engine.u_bank*.u_macro] \
    "capture read (SRAM to wrapper)" [get_cells -quiet u_capture_buffer.g_macro*.u_sram.rd_data*] [get_cells -quiet u_capture_buffer.g_macro*.u_sram.u_macro] \
    "capture broadcast to lanes" [get_cells -quiet u_rate_search.*] [get_cells -quiet "u_capture_buffer.*"] \
    "lane read (SRAM to wrapper)" [get_cells -quiet $lanes.u_accumulator.rd_data*] [get_cells -quiet $lanes.u_accumulator.u_macro] \
    "lane accumulate and write (SRAM pins)" [macro_inputs $lanes.u_accumulator.u_macro] {} \
    "peak scan" [get_cells -quiet "$lanes.peak_* $lanes.in_window* u_rate_search.best_* u_rate_search.noise_sum* u_rate_search.value* u_rate_search.detect* u_rate_search.final_compare*"] {} \
    "lane chirp generators" [get_cells -quiet "u_rate_search.g_lane*.u_chirp.*"] {} \
    "sample input" [get_cells -quiet "u_sample_input.*"] {} \
    "acquisition control" [get_cells -quiet "u_acq_control.*"] {} \
    "handoff" [get_cells -quiet "u_acq_control.u_handoff.*"] {} \
    "AXI register file" [get_cells -quiet "u_register_file.* u_axi.*"] {} \
    "reset release" {} [get_cells -quiet "u_core_reset.stages* u_axi.u_axi_reset.stages* u_axi.u_core_reset.stages*"] \
    "reset pins" {} [get_ports -quiet {rst_core_n rst_axi_n}] \
    "ports in" {} [all_inputs] \
    "ports out" [all_outputs] {} \
]

# Worst path of a class, with its full report for the path parser
set summary [open $out/classes.tsv w]
puts $summary "class\tslack\tstartpoint\tendpoint"
set index 0
foreach {name to from} $classes {
    incr index
    set arguments [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $to]} {
        lappend arguments -to $to
    }
    if {[llength $from]} {
        lappend arguments -from $from
    }
    if {![llength $to] && ![llength $from]} {
        puts $summary "$name\tnone\t\t"
        continue
    }
    set worst ""
    foreach path_end [find_timing_paths {*}$arguments] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        puts $summary "$name\tnone\t\t"
        continue
    }
    puts $summary [format "%s\t%.4f\t%s\t%s" $name [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    set report [open $out/class_$index.rpt w]
    puts $report "# class: $name"
    close $report
    report_checks {*}$arguments -format full -fields {input_pins fanout cap slew} -digits 4 >> $out/class_$index.rpt
}
close $summary

# Every endpoint below zero, and the totals
set ends [open $out/endpoints.tsv w]
puts $ends "slack\tendpoint\tstartpoint"
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    puts $ends [format "%.4f\t%s\t%s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
close $ends
set totals [open $out/totals.txt w]
puts $totals "worst [format %.4f [worst_slack -$delay]]"
puts $totals "tns [format %.4f [total_negative_slack -$delay]]"
close $totals
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst20.rpt
