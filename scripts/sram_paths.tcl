# Worst setup or hold slack of each class of SRAM path on a routed layout, at
# one corner, with the SRAM views given in SRAM_VIEWS (a glob).
#
#   CHECK_DEF=... SRAM_CORNER=ss_100C_1v60|ff_n40C_1v95 SRAM_VIEWS='...' SRAM_REPORT=... openroad scripts/sram_paths.tcl

source [file join [file dirname [info script]] .. flow load.tcl]

set corner $::env(SRAM_CORNER)
if {[string match ss_* $corner]} {
    set rc max
    set delay max
    set check setup
} else {
    set rc min
    set delay min
    set check hold
}

read_layout_views
read_def $::env(CHECK_DEF)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set views [lsort [glob $::env(SRAM_VIEWS)]]
if {[llength $views] != 2} {
    error "sram_paths: expected two SRAM views, found $views"
}
foreach lib $views {
    read_liberty $lib
}

set clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set spef [file rootname $::env(SRAM_REPORT)].spef
write_spef $spef
read_spef $spef

# SRAM groups by instance name
set groups [dict create capture {} fft {} lanes {}]
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    set name [get_full_name $cell]
    if {[string match u_capture_buffer.* $name]} {
        dict lappend groups capture $cell
    } elseif {[string match u_fft_engine.* $name]} {
        dict lappend groups fft $cell
    } elseif {[string match u_rate_search.* $name]} {
        dict lappend groups lanes $cell
    } else {
        error "sram_paths: SRAM $name belongs to no group"
    }
}

proc sram_pins {cells direction} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == $direction"] {
        if {![string match clk* [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set capture_in [sram_pins [dict get $groups capture] input]
set capture_out [sram_pins [dict get $groups capture] output]
set fft_in [sram_pins [dict get $groups fft] input]
set fft_out [sram_pins [dict get $groups fft] output]
set lanes_in [sram_pins [dict get $groups lanes] input]
set lanes_out [sram_pins [dict get $groups lanes] output]

set report [open $::env(SRAM_REPORT) w]
puts $report "# class, $check slack at $corner (ns), startpoint, endpoint"

proc worst {label arguments} {
    global report delay
    set path [lindex [find_timing_paths -path_delay $delay {*}$arguments] 0]
    if {$path eq ""} {
        error "sram_paths: no path for $label"
    }
    puts $report [format "%-28s %7.3f  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $delay {*}$arguments -fields {slew cap} -digits 3
}

worst "capture write" [list -to $capture_in]
worst "capture read" [list -through $capture_out]
worst "FFT bank write" [list -to $fft_in]
worst "FFT bank read" [list -through $fft_out]
worst "lane write" [list -to $lanes_in]
worst "lane read" [list -through $lanes_out]
close $report
