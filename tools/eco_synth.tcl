# Synthesis of one of the late change's cut modules, alone and flat
# Words: top module, netlist, SDC, Verilog files
set top [lindex $argv 0]
set netlist [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]

source flow/settings.tcl

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count $NUM_CORES

read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# The base's list, and no buffers: the change drives its few long nets itself
set_dont_use $DONT_USE_CELLS
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

read_rtl -top $top {*}$sources
read_sdc $sdc

synthesize -goal area
write_netlist -flat $netlist
report_design_area
report_checks -path_count 3
