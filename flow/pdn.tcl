# Power grid: met1 rails, met4 straps between the macros, met5 straps across

source [file join [file dirname [info script]] load.tcl]

open_stage taps

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply nets
# Cells have VPWR and VGND, the SRAMs vccd1 and vssd1.
add_global_connection -net $POWER_NET -pin_pattern {^VPWR$} -power
add_global_connection -net $POWER_NET -pin_pattern {^VPB$}
add_global_connection -net $POWER_NET -pin_pattern {^vccd1$}
add_global_connection -net $GROUND_NET -pin_pattern {^VGND$} -ground
add_global_connection -net $GROUND_NET -pin_pattern {^VNB$}
add_global_connection -net $GROUND_NET -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# Core grid
# The met5 straps run the full width of the die and are the block's supply
# pins, which the chip's grid joins at their west and east ends.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $STRAP4_WIDTH -pitch $STRAP4_PITCH \
    -offset [expr {$STRAP4_PITCH / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $STRAP5_WIDTH -pitch $STRAP5_PITCH \
    -offset [expr {$STRAP5_PITCH / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grids
# The met5 straps that cross a macro drop onto its met4 ring.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid sram_grid -layers {met4 met5}

# Straps stop at the keep-out
# The keep-out already blocks met1 to met4. A met5 blockage is added for the
# grid alone, so that the straps stop there too, and is removed afterwards
# because signals may still cross the square on met5.
set die [$block getDieArea]
set keepout_met5 [odb::dbObstruction_create $block [$tech findLayer met5] \
    [expr {[$die xMax] - [dbu $KEEPOUT_SIZE]}] [expr {[$die yMax] - [dbu $KEEPOUT_SIZE]}] \
    [$die xMax] [$die yMax]]
pdngen
odb::dbObstruction_destroy $keepout_met5

save_stage pdn
