# The clamp's share of the frequency register's reserve, and the flag's
set_max_delay 4.0 -from [all_inputs] -to [all_outputs]

# The frequency register's D nets arrive some 5 ns after the register outputs
# that the other inputs carry, so the clamp's paths from them get the tighter
# budget.
set_max_delay 3.3 -from [get_ports {freq_d[*]}] -to [all_outputs]

# The layout's slew limit
set_max_transition 0.5 [current_design]
