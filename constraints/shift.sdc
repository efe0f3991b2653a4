# Scan shift mode

# Clocks
# The tester drives both clock ports at 25 MHz in shift.
create_clock -name clk_core -period 40.0 -waveform {0 20.0} [get_ports clk_core]
create_clock -name clk_axi -period 40.0 -waveform {0 20.0} [get_ports clk_axi]

# Test controls
# Shift holds scan_en and test_mode high: every register takes its scan input,
# every clock gate is open and both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Reset pins reach every reset pin through the bypass here
set reset_bound 20.0

source constraints/interfaces.sdc

# North, scan ports
# The tester and the chip's pads take a quarter of the shift period on each
# side of the block.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$axi_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]
