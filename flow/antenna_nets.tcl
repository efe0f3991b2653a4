# Nets that break an antenna rule in the open router's check, one name a line

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set report $::env(ANTENNA_NETS).rpt
file delete $report
set count [check_antennas -report_file $report]

# The report lists only the nets that break a rule, each under a Net: line
set names {}
if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    close $handle
}
if {[llength $names] != $count} {
    error "antenna: the check found $count nets, its report names [llength $names]"
}
set list [open $::env(ANTENNA_NETS) w]
foreach name $names {
    puts $list $name
}
close $list
puts "antenna: $count nets break a rule in [file tail $::env(ANTENNA_DEF)]"
