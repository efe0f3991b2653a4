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

# Pins of another layout
# Where PIN_DEF names a DEF, every port takes the shape that the DEF gives it,
# so that a revision laid out afresh keeps the pins of the layout it replaces.
# Any port without exactly one shape there, or any signal pin there that the
# design lacks, stops the stage. The supply pins come with the power grid.
proc copy_pins_from_def {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] || $def_units != [$tech getDbUnitsPerMicron]} {
        error "pins: $path has no DEF units equal to the database's"
    }
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
        error "pins: no PINS section in $path"
    }
    set entries [regexp -all -inline {\n\s*- [^;]*;} $section]
    if {[llength $entries] != $count} {
        error "pins: $path declares $count pins and holds [llength $entries]"
    }
    set copied 0
    foreach entry $entries {
        regexp {^\s*- (\S+)} $entry -> name
        set name [string map {\\[ [ \\] ]} $name]
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
            continue
        }
        set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
        if {[llength $shapes] != 6} {
            error "pins: $name has [expr {[llength $shapes] / 6}] shapes in $path"
        }
        lassign $shapes - layer_name x1 y1 x2 y2
        if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status px py orient]} {
            error "pins: $name is not placed in $path"
        }
        # the shape is drawn about the pin's point, turned by its orientation
        switch -- $orient {
            N  { set corners [list $x1 $y1 $x2 $y2] }
            S  { set corners [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
            W  { set corners [list [expr {-$y1}] $x1 [expr {-$y2}] $x2] }
            E  { set corners [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]] }
            FN { set corners [list [expr {-$x1}] $y1 [expr {-$x2}] $y2] }
            FS { set corners [list $x1 [expr {-$y1}] $x2 [expr {-$y2}]] }
            default { error "pins: $name has orientation $orient in $path" }
        }
        lassign $corners ax ay bx by
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $path has pin $name, which the design lacks"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pins: $name is on $layer_name, which the technology lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$px + min($ax, $bx)}] [expr {$py + min($ay, $by)}] \
            [expr {$px + max($ax, $bx)}] [expr {$py + max($ay, $by)}]
        $bpin setPlacementStatus [string tolower $status]
        incr copied
    }
    set ports [llength [$block getBTerms]]
    if {$copied != $ports} {
        error "pins: $copied of the design's $ports ports have a shape in $path"
    }
    puts "pins: $copied pin shapes copied from $path"
}

if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
    copy_pins_from_def $::env(PIN_DEF)
} else {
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
}

save_stage pins
