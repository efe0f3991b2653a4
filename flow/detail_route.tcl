# Detailed routing

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
open_stage antenna -corners both

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER

# Hidden pin contacts
# The platform's LEF gives some li1 shapes of a met1 pin as ports of their
# own, without the contact that joins them to the met1 in the cell's layout
# (SET_B of sdfstp and sdfsbp, CLK of dlclkp_2). A router contact on such a
# shape lands on or beside that hidden one and breaks the contact rules, so
# the contact layer is blocked over the shape and the router reaches the pin
# on its met1. The masters keep the blockage in the saved database, so the
# closure stage's routing keeps to it too.
if {$BLOCK_HIDDEN_CONTACTS} {
    set contact_layer [[ord::get_db_tech] findLayer mcon]
    set blocked [dict create]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set metal {}
                set ports {}
                foreach mpin [$mterm getMPins] {
                    set layers {}
                    foreach box [$mpin getGeometry] {
                        set layer [$box getTechLayer]
                        lappend layers [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
                        if {$layer ne "NULL" && [$layer getName] eq "met1"} {
                            lappend metal $box
                        }
                    }
                    if {[lsort -unique $layers] eq "li1"} {
                        lappend ports $mpin
                    }
                }
                foreach mpin $ports {
                    foreach box [$mpin getGeometry] {
                        foreach other $metal {
                            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                                odb::dbBox_create $master $contact_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                                dict lappend blocked [$master getName] [$mterm getName]
                                break
                            }
                        }
                    }
                }
            }
        }
    }
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $blocked [[$inst getMaster] getName]]} {
            incr pins [llength [dict get $blocked [[$inst getMaster] getName]]]
        }
    }
    puts "hidden contacts: blocked in [join [lsort [dict keys $blocked]] {, }]; $pins pins of the design"
}

detailed_route -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt -verbose 1

# Repair on extracted parasitics
# A last detailed_route, which only checks a clean design, puts back the
# patches that the extraction drops.
repair_after_routing $ROUTED_SETUP_MARGIN $ROUTED_HOLD_MARGIN $::env(PLATFORM_DIR)/rcx_patterns.rules
detailed_route -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt -verbose 1
check_antennas

# The database and DEF are written before extraction, which drops the
# router's patches.
global_connect
save_stage detail_route
write_def $::env(RESULTS_DIR)/detail_route.def

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage detail_route
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -digits 3 -corner $FAST_CORNER
