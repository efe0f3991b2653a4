# Global placement

source [file join [file dirname [info script]] load.tcl]

open_stage regions

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

save_stage place
