# Antenna repair on the global routes

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
open_stage global_route -corners both

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes alone, so that the netlist gains no repeaters or dangling load
# gates. The SRAM inputs count through the gate area added to their
# run-time LEFs. The nets that gain a diode are routed again at the end of
# the incremental session.
global_route -start_incremental
repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN -diode_only
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/antenna_congestion.rpt
check_antennas

estimate_parasitics -global_routing
report_stage antenna

global_connect
check_constraints
save_stage antenna
write_def $::env(RESULTS_DIR)/antenna.def
