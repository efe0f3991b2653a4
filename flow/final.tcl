# Final database, DEF and netlist, then the routed checks and timing

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
open_stage fill -corners both

# Written before extraction, which drops the router's patches
global_connect
save_stage final
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.rpt
check_placement -verbose

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage final
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 10 -digits 3 -corner $FAST_CORNER
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
