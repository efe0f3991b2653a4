# A placed database spoiled on purpose, which the stage checks must refuse

source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(NEGATIVE_START)
set block [ord::get_db_block]

switch $::env(NEGATIVE_CASE) {
    macro_overlap {
        # The second capture SRAM is moved onto the first
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend macros [list [$inst getName] $inst]
            }
        }
        set macros [lsort -dictionary -index 0 $macros]
        set first [lindex $macros 0 1]
        set second [lindex $macros 1 1]
        $second setPlacementStatus PLACED
        $second setLocation {*}[$first getLocation]
        puts "negative case: [$second getName] moved onto [$first getName]"
    }
    floating_supply {
        # A buffer added after the last global_connect
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
        set buffer [odb::dbInst_create $block $master negative_case_buffer]
        $buffer setLocation {*}[[lindex [$block getInsts] 0] getLocation]
        $buffer setPlacementStatus PLACED
        puts "negative case: [$buffer getName] added without supply connections"
    }
    default {
        error "negative case: unknown case $::env(NEGATIVE_CASE)"
    }
}

save_stage negative_case
