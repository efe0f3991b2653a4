# The clamp's share of the frequency register's 4 ns reserve, and the flag's
set_max_delay 4.0 -from [all_inputs] -to [all_outputs]

# The layout's slew limit
set_max_transition 0.5 [current_design]
