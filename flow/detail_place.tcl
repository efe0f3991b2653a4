# Port buffers, electrical repair and legal placement

source [file join [file dirname [info script]] load.tcl]

open_stage scan_stitch

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Repair
# Setup is repaired here already, because the placement target for slack is
# judged before the clock tree is built.
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0.1

# Legal placement
regroup_by_location
# conb_1 next to some cells breaks npc.2, so tie cells keep a site clear on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_constraints
save_stage detail_place
write_def $::env(RESULTS_DIR)/detail_place.def
write_verilog $::env(RESULTS_DIR)/detail_place.v
