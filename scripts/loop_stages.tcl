# Worst setup or hold slack into each of the loop update's nine stages, from a
# sign-off run's netlist and parasitics at one corner
#
#   LOOP_NETLIST=... LOOP_SPEF=... LOOP_SDC=... LOOP_CORNER=ss_100C_1v60|ff_n40C_1v95
#   LOOP_SRAM_VIEWS='...' LOOP_REPORT=... openroad scripts/loop_stages.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(LOOP_CORNER)
set delay [expr {[string match ss_* $corner] ? "max" : "min"}]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(LOOP_SRAM_VIEWS)]] {
    read_liberty $lib
}
read_verilog $::env(LOOP_NETLIST)
link_design carrier_recovery
read_spef $::env(LOOP_SPEF)
set clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]

# Registers written in each cycle of the update, from the dump register on
set discriminator u_tracking.u_loop_discriminator
set detector u_tracking.u_frequency_detector
set filter u_tracking.u_loop_filter
set stages [list \
    1 "Costas error, magnitude, detector fold" "$discriminator.c1_* $detector.term* $detector.f3_*" \
    2 "threshold products, detector sum" "$discriminator.c2_* $detector.sum*" \
    3 "error limiting" "$discriminator.fll_error* $discriminator.pll_error* $discriminator.out_valid*" \
    4 "gain partial products" "$filter.fll_acc_* $filter.fll_vel_* $filter.pll_acc_* $filter.pll_vel_* $filter.pll_phase_* $filter.c4_valid*" \
    5 "gain sums, rounded steps" "$filter.c5_*" \
    6 "acceleration into the rate word" "$filter.c6_*" \
    7 "velocity into the frequency step" "$filter.c7_*" \
    8 "phase correction" "$filter.c8_*" \
    9 "NCO frequency, rate and correction" "$filter.freq* $filter.rate* $filter.correction*" \
    9 "of which the NCO frequency register" "$filter.freq*" \
]

set report [open $::env(LOOP_REPORT) w]
puts $report [format "# stage, worst %s slack at %s (ns), endpoint" [expr {$delay eq "max" ? "setup" : "hold"}] $corner]
foreach {stage label patterns} $stages {
    set cells [get_cells -quiet $patterns]
    if {[llength $cells] == 0} {
        error "loop_stages: no register matches $patterns"
    }
    set pins [get_pins -of_objects $cells -filter "name == D"]
    set path [lindex [find_timing_paths -path_delay $delay -to $pins] 0]
    if {$path eq ""} {
        error "loop_stages: no path into stage $stage"
    }
    puts $report [format "%d  %-40s %7.3f  %s" $stage $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $report
