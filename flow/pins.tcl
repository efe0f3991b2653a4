# Ports by edge: DDC west, demodulator east, AXI south, clocks and test north

source [file join [file dirname [info script]] load.tcl]

open_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set keepout_left [expr {$die_right - $KEEPOUT_SIZE}]
set keepout_bottom [expr {$die_top - $KEEPOUT_SIZE}]

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

# West, samples from the DDC
# The pins face the channel between the second and third capture macros,
# where the DDC port registers are placed.
set capture_spans {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $CAPTURE_MASTER} {
        lappend capture_spans [list [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]]
    }
}
set capture_spans [lsort -real -index 0 $capture_spans]
set ddc_low [lindex $capture_spans 1 1]
set ddc_high [lindex $capture_spans 2 0]
set_io_pin_constraint -pin_names [ports_matching {ddc_*}] -region left:$ddc_low-$ddc_high

# East, symbols and flags to the demodulator
# Below the keep-out, on the upper two thirds of the edge beside the
# tracking area.
set east_high [expr {$keepout_bottom - 20}]
set east_low [expr {$die_bottom + ($die_top - $die_bottom) / 3.0}]
set_io_pin_constraint -pin_names [ports_matching {dem_*}] -region right:$east_low-$east_high

# South, AXI4-Lite
# A 600 um span in front of the AXI registers, at AXI_PIN_CENTRE of the edge.
set middle [expr {$die_left + $AXI_PIN_CENTRE * ($die_right - $die_left)}]
set_io_pin_constraint -pin_names [ports_matching {s_axi_*}] \
    -region bottom:[expr {$middle - 300}]-[expr {$middle + 300}]

# North, clocks, resets, scan and interrupt
set north_high [expr {$keepout_left - 20}]
set_io_pin_constraint -pin_names [ports_matching {clk_* rst_* test_mode scan_* irq}] \
    -region top:[expr {$die_left + 100}]-$north_high

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V \
    -exclude top:$keepout_left-$die_right -exclude right:$keepout_bottom-$die_top

save_stage pins
