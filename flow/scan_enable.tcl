# Buffer tree for scan_en

source [file join [file dirname [info script]] load.tcl]

set clock_tree_built 1
open_stage cts -corners both

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER

# Present tree
# Electrical repair in detailed placement left scan_en on a chain of
# buffers and inverter pairs 14 deep. Everything behind the port buffer is
# collected: the buffers and inverters, to be removed, and the pins they
# feed, each of which must see scan_en itself and not its complement.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
    error "scan_enable: scan_en should drive one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root [[$port_buffer findITerm X] getNet]

set buffers {}
set sinks {}
set nets [list $root 0]
while {[llength $nets] > 0} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set kind ""
        if {[regexp {^sky130_fd_sc_hd__(clkinv|clkinvlp|inv|bufinv)_[0-9]+$} $master]} {
            set kind inverter
        } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_[0-9]+$} $master]} {
            set kind buffer
        }
        if {$kind ne "" && ![$inst isDoNotTouch]} {
            lappend buffers $inst
            set output [expr {$kind eq "buffer" ? "X" : "Y"}]
            lappend nets [[$inst findITerm $output] getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
        } elseif {$inverted} {
            error "scan_enable: [$inst getName] takes the complement of scan_en"
        } else {
            lappend sinks $iterm
        }
    }
}
puts "scan_enable: [llength $buffers] buffers and inverters removed, [llength $sinks] pins"

foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
}
foreach inst $buffers {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Groups by place
# Each set of pins is halved across its longer side until no group holds
# more than the limit, so groups are compact and of about equal size.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

# One level of the tree: a buffer at the centre of each group, driving the
# group from the root net. Returns the new buffers' input pins.
proc add_level {items limit cell name} {
    set inputs {}
    foreach group [split_groups $items $limit] {
        set pins [lmap item $group {lindex $item 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [list [microns $x] [microns $y]] -buffer_name $name]
        lappend inputs [list [sta::find_pin "[get_full_name $buffer]/A"] $x $y]
    }
    puts "scan_enable: [llength $inputs] $name buffers ($cell)"
    return $inputs
}

set items {}
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $x $y]
}
set items [add_level $items $SCAN_ENABLE_CLUSTER $SCAN_ENABLE_LEAF_BUF scan_enable_leaf]
set items [add_level $items $SCAN_ENABLE_BRANCH $SCAN_ENABLE_BRANCH_BUF scan_enable_branch]
set items [add_level $items $SCAN_ENABLE_BRANCH $SCAN_ENABLE_BRANCH_BUF scan_enable_trunk]
$port_buffer swapMaster [[ord::get_db] findMaster $SCAN_ENABLE_BRANCH_BUF]

# Legal placement
regroup_by_location
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -violators -digits 3
report_checks -from [get_ports scan_en] -path_delay max -digits 3
report_stage scan_enable

global_connect
check_constraints
save_stage scan_enable
write_def $::env(RESULTS_DIR)/scan_enable.def
