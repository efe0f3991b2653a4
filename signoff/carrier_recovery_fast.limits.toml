# Carrier recovery block, 90 MHz speed grade: limits of the specification
# The compact derivative's corners, port budgets, IR drop, layers, acquisition
# bounds and outline ceiling, with clk_core at 90 MHz and clk_axi at 45 MHz.
kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is counted at 5 mW for power and IR drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Functional clocks: clk_core at 90 MHz, clk_axi divided by two and edge-aligned
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.11
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 22.22
uncertainty_ns = [0.05, 0.4]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets stay those of the 78 MHz part in nanoseconds, because the
# neighbouring blocks keep their own delays

# West edge, samples from the DDC
[[timing.port]]
name = "ddc_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# East edge, symbols and flags to the demodulator
[[timing.port]]
name = "dem_*"
modes = ["func"]
output_ns = [0.0, 5.8]

# South edge, AXI4-Lite from the fabric
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 14.1]
output_ns = [0.0, 14.1]

# Every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Acquisition within 28,000 cycles of the window's last sample, at 4 lanes
[[goal]]
figure = "bench_acq_cycles"
max = 28000

# One sample per cycle is always accepted
[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# The compact derivative's outline: a 3:2 core at 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4950000
