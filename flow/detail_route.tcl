# Detailed routing

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
open_stage antenna -corners both

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
detailed_route -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt -verbose 1

# Repair on extracted parasitics
# A last detailed_route, which only checks a clean design, puts back the
# patches that the extraction drops.
repair_after_routing $ROUTED_SETUP_MARGIN $ROUTED_HOLD_MARGIN $::env(PLATFORM_DIR)/rcx_patterns.rules
detailed_route -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt -verbose 1
check_antennas

# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
save_stage detail_route
write_def $::env(RESULTS_DIR)/detail_route.def

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage detail_route
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -digits 3 -corner $FAST_CORNER
