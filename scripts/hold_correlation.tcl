# Hold slack of every endpoint near the margin at the fast corner, three ways
# on one routed database: the flow's placement estimate, the flow's own
# extraction, and sign-off's parasitics

source [file join [file dirname [info script]] .. flow load.tcl]

foreach file [list $::env(HOLD_DB) $::env(HOLD_SDC) $::env(HOLD_SPEF) $::env(HOLD_RULES)] {
    if {![file isfile $file]} {
        error "hold_correlation: missing file $file"
    }
}
set limit $::env(HOLD_SLACK_LIMIT)

read_db $::env(HOLD_DB)
read_corner_libraries
set clock_tree_built 1
read_constraints $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Endpoint and its worst hold slack, for every endpoint under the limit
proc hold_slacks {} {
    global FAST_CORNER limit
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min -corner $FAST_CORNER -group_path_count 200000 \
            -endpoint_path_count 1 -slack_max $limit] {
        set crossing [expr {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]}]
        dict set slacks [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $crossing]
    }
    if {[dict size $slacks] == 0} {
        error "hold_correlation: no endpoint under $limit ns"
    }
    return $slacks
}

# Placement estimate, as the repair and global routing stages see it
estimate_parasitics -placement
set placement [hold_slacks]
puts "hold_correlation: [dict size $placement] endpoints under $limit ns with the placement estimate"

# The flow's own extraction, as its routed repair sees it
extract_for_timing $::env(HOLD_RULES)
set routed [hold_slacks]
puts "hold_correlation: [dict size $routed] endpoints under $limit ns with the flow's extraction"

# Sign-off's extraction at the fast corner
read_spef -corner $FAST_CORNER $::env(HOLD_SPEF)
set signoff [hold_slacks]
puts "hold_correlation: [dict size $signoff] endpoints under $limit ns with sign-off's parasitics"

# One line per endpoint seen under the limit by any of the three; a slack
# over the limit is written as empty
set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tcrossing\tplacement\trouted\tsignoff"
set names [lsort -unique [concat [dict keys $placement] [dict keys $routed] [dict keys $signoff]]]
foreach name $names {
    set crossing 0
    set values {}
    foreach table [list $placement $routed $signoff] {
        if {[dict exists $table $name]} {
            lassign [dict get $table $name] slack path_crossing
            set crossing [expr {$crossing || $path_crossing}]
            lappend values [format %.4f $slack]
        } else {
            lappend values ""
        }
    }
    puts $out [join [list $name $crossing {*}$values] \t]
}
close $out
puts "hold_correlation: [llength $names] endpoints written to $::env(HOLD_OUT)"
