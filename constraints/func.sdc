# Functional mode

# Clocks
# clk_axi is divided by two from clk_core in the chip's clock controller and
# arrives edge-aligned on its own port. No path joins the two ports inside the
# block, so both are declared here with aligned waveforms and timed together
# as related clocks.
create_clock -name clk_core -period 12.82 -waveform {0 6.41} [get_ports clk_core]
create_clock -name clk_axi -period 25.64 -waveform {0 12.82} [get_ports clk_axi]

# Test controls
# The tester holds test_mode and scan_en low in functional operation, so the
# reset bypass and the scan muxes are fixed to their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Reset pins reach only the synchronizers here
set reset_bound 6.0

source constraints/interfaces.sdc

# North, scan ports
# The chains are idle in this mode, but their ports still toggle with the last
# register of each chain, so they keep the west edge's budget on the chain's
# own clock (chain 7 holds the AXI registers).
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5.1 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 5.1 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$axi_outside -max 5.1 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 5.1 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]

# Late-change reserve on the NCO frequency register
# The late change clamps the register's input after the select between its
# writers, with two 16-bit comparisons against the Doppler limits and a
# select, so in the base revision every path into the register must arrive
# 4 ns before the period ends.
set_max_delay 8.82 -to [get_pins -of_objects [get_cells u_tracking.u_loop_filter.freq*] -filter "name == D"]
