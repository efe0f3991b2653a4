# Libraries, databases and common procedures for every stage

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $NUM_CORES

proc read_libraries {} {
    foreach lib [concat $::env(LIB_FILES) [lsort [glob $::env(MACRO_VIEWS)/*.lib]]] {
        read_liberty $lib
    }
}

proc read_layout_views {} {
    read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
    read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
        read_lef $lef
    }
}

proc open_stage {name {sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FILE)
    }
    read_db $::env(RESULTS_DIR)/$name.odb
    read_libraries
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Every flip-flop has a scan twin of the same drive in sky130_fd_sc_hd
# (dfxtp_1 and sdfxtp_1, edfxtp_1 and sedfxtp_1).
proc scan_twin {master_name} {
    if {[regsub {^sky130_fd_sc_hd__(e?)df} $master_name {sky130_fd_sc_hd__s\1df} twin]} {
        return $twin
    }
    return ""
}

# Patterns match the name without the escapes of its brackets
proc instances_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
