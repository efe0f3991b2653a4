# Interface budgets, derates and limits shared by every mode

# Uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clocks reach the block on separate pins from the chip's divider,
# which may deliver them up to 0.25 ns apart, so paths between them carry
# that much more uncertainty each way.
foreach {launch capture} {clk_core clk_axi clk_axi clk_core} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.65
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.30
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs' slow and fast views are scaled from a typical one, so they keep
# twice the derate of the cells.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Electrical limits
# The SRAM address and mask pins carry a 0.04 ns slew limit that no cell can
# drive. The layout reads a copy of the SRAM views with the 0.5 ns that the
# same library gives its other inputs, and this limit holds every net to it.
set_max_transition 0.5 [current_design]

# Drivers and loads
# The block's timing views are written without drivers, because the timing
# model would count the clock port's driver into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# West, samples from the DDC
set ddc_inputs [get_ports {ddc_valid ddc_i[*] ddc_q[*]}]
set_input_delay {*}$core_outside -max 5.1 $ddc_inputs
set_input_delay {*}$core_outside -min 0.0 $ddc_inputs
set_output_delay {*}$core_outside -max 5.1 [get_ports ddc_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports ddc_ready]

# East, symbols and flags to the demodulator
set dem_outputs [get_ports {dem_valid dem_i[*] dem_q[*] dem_lock dem_slip}]
set_output_delay {*}$core_outside -max 5.8 $dem_outputs
set_output_delay {*}$core_outside -min 0.0 $dem_outputs

# South, AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 14.1 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 14.1 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# North, interrupt
# irq goes to the chip's interrupt controller on the AXI clock, so it takes
# the budget of the AXI outputs.
set_output_delay {*}$axi_outside -max 14.1 [get_ports irq]
set_output_delay {*}$axi_outside -min 0.0 [get_ports irq]

# North, resets
# The pins are asynchronous to both clocks. The input delay of 0 only makes
# them startpoints, and the mode's bound ($reset_bound) replaces the clock
# relation. In func each pin reaches only the first flop of its
# synchronizers, which assert and release on their clock's edges, so every
# reset net inside is timed from a clock. The bound there means that a pin
# change arriving that long before an edge is taken at that edge by every
# synchronizer of the pin, which the interface's edge counts rely on. In shift
# the bypass carries the pins to every reset pin, which the tester only moves
# between shifts, so that tree is held to half the shift period. Hold is not
# checked because the pins are asynchronous.
set reset_ports [get_ports {rst_core_n rst_axi_n}]
set_input_delay 0.0 -clock clk_core $reset_ports
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
