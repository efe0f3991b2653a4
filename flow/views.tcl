# Hand-off views of the routed block for one corner: Liberty and SPEF, and
# with the slow corner also the abstract LEF, the netlist and the SDC.
# Each corner runs in a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output.

source [file join [file dirname [info script]] load.tcl]

set corner $::env(VIEW_CORNER)
set rc $::env(VIEW_RC)
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(VIEW_RESULTS)/final.odb
read_liberty $::env(VIEW_LIB)
set sram_views $::env(MACRO_VIEWS)/$corner/*.lib
if {$corner eq "tt_025C_1v80"} {
    set sram_views $::env(MACRO_VIEWS)/*.lib
}
foreach lib [lsort [glob $sram_views]] {
    read_liberty $lib
}

set clock_tree_built 1
set views_without_drivers 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_for_timing $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $views/carrier_recovery.$corner.spef

# Timing model
write_timing_model -library_name carrier_recovery_$corner $views/carrier_recovery.$corner.lib

# Corner-free views, once
if {$::env(VIEW_ROLE) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/carrier_recovery.lef
    write_verilog $views/carrier_recovery.v
    write_sdc -no_timestamp $views/carrier_recovery.sdc
    file copy -force $::env(VIEW_RESULTS)/final.gds $views/carrier_recovery.gds
    file copy -force $::env(VIEW_RESULTS)/final.odb $views/carrier_recovery.odb
    file copy -force $::env(VIEW_RESULTS)/final.def $views/carrier_recovery.def
}
