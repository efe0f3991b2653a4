# Synthesis of one netlist from the RTL file list
# Words: file list, netlist, cell counts, unit counts, SDC, SRAM view folder, hint folder
lassign $argv file_list netlist counts unit_counts sdc macro_views hints

source flow/settings.tcl

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count $NUM_CORES

# Libraries, macros last
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
    read_liberty $macro_views/ss_100C_1v60/$sram.lib
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    read_lef $macro_views/$sram.lef
}

# Cells kept out
# Besides the layout's list, latches stay out because they have no scan twin.
set_dont_use [concat $DONT_USE_CELLS {
    sky130_fd_sc_hd__dlxtp_* sky130_fd_sc_hd__dlxtn_* sky130_fd_sc_hd__dlxbp_* sky130_fd_sc_hd__dlxbn_*
    sky130_fd_sc_hd__dlrtp_* sky130_fd_sc_hd__dlrtn_* sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__dlrbn_*
}]
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# Registers as written
# Sign-off pairs registers with the RTL by name, so none may be joined,
# dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their names
set_keep_hierarchy -all -across

# RTL
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top carrier_recovery {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Margins for layout
set_clock_uncertainty -setup [expr {0.4 + $SYNTH_SETUP_MARGIN}] [all_clocks]
# The constraints give the paths between the two clocks an uncertainty of
# their own, which the line above does not reach, so where a configuration
# asks for it those paths get the margin as well.
if {$SYNTH_CROSSING_MARGIN > 0} {
    foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
        set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup \
            [expr {$CROSSING_UNCERTAINTY + $SYNTH_CROSSING_MARGIN}]
    }
}
# The layout's patterns name flat cells (a.b.c), synthesis sees a.b/c.
set_path_margin $NCO_SLACK_TARGET -to [get_pins [string map {. /} $NCO_FREQUENCY_CELLS]/D]

# The inner stages guide the equivalence check. A revision built after a
# small change of the RTL takes the operators as its base built them, so that
# the two netlists can be proved against each other.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    synthesize -stages $hints/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $hints/stages
}
report_choices > [file rootname $netlist].choices

write_netlist -flat -paths $netlist
write_hints $hints
write_cell_counts -netlist $netlist -top carrier_recovery $counts
report_design_area
report_checks -path_count 5

# Cells of each unit
# The flat netlist names every cell by its path, so the first level of the
# name is the unit (u_tracking.u_loop_filter._123_ is in u_tracking).
set cells {}
set registers {}
set text [open $netlist]
foreach line [split [read $text] \n] {
    if {[regexp {^\s+(sky130_\S+)\s+\\?([^\s.(]+)[.\s]} $line -> master unit]} {
        if {[string index $unit 0] eq "_"} {
            set unit (top)
        }
        dict incr cells $unit
        if {[regexp {__s?e?df} $master]} {
            dict incr registers $unit
        }
    }
}
close $text
set table [open $unit_counts w]
puts $table [format "%-24s %8s %10s" unit cells registers]
foreach unit [lsort [dict keys $cells]] {
    set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
    puts $table [format "%-24s %8d %10d" $unit [dict get $cells $unit] $flops]
}
close $table
