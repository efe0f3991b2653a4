# Layout timing: functional clocks with the test controls left free

# The layout steps read this file in place of func.sdc. With scan_en and
# test_mode free, repair also sees the shift paths and the reset bypass, and
# scan_en gets its own buffer tree, as both sign-off modes need.

# Clocks
create_clock -name clk_core -period 12.82 -waveform {0 6.41} [get_ports clk_core]
create_clock -name clk_axi -period 25.64 -waveform {0 12.82} [get_ports clk_axi]

# Reset pins: the shift bound for the bypass, the functional one below for
# the synchronizers
set reset_bound 20.0

source constraints/interfaces.sdc
set reset_synchronizers [get_cells {*_reset.stages\[0\]*}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports \
    -to [get_pins -of_objects $reset_synchronizers -filter "name == D"]

# test_mode only selects the three reset bypasses and is static in both modes
# (0 in func, 1 in shift, set before either starts), so its own paths through
# them are not timed. The paths that the bypass selects are, from the reset
# pins above and from the synchronizers.
set_false_path -from [get_ports test_mode]

# North, test controls and scan ports
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5.1 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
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
