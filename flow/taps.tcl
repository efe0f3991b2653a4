# Well taps

source [file join [file dirname [info script]] load.tcl]

open_stage keepout

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROW_HALO -halo_width_y $MACRO_ROW_HALO

save_stage taps
