# Two-lane derivative: read after the compact and dense derivatives' settings,
# whose capture block, FFT column and pins it keeps on a lower core

# Macros
# Two lane accumulators in the north row, over the west capture column. The
# core is only 1,548 um high, so the channels across it share 317 um (area
# budget of the two-lane derivative, specification).
set LANE_COUNT 2
set BOTTOM_CHANNEL 40
set CAPTURE_ROW_CHANNEL 150
set TOP_CHANNEL 20
# The capture block to FFT column channel also carries the capture block's
# and the butterfly's buses to the open floor in the north-east.
set CAPTURE_CHANNEL 130
# The upper east capture macro is turned R180, so that its write pins lie
# east of the lanes rather than under lane 1, where the channel between the
# upper row and the lanes overflowed.
set MIRROR_Y_MACROS {u_capture_buffer.g_macro*3*.u_sram.u_macro}

# Placement
# At 25% the logic in the channel between the capture rows needed 182 um of
# the 186 um there; at 10% it needs 149 um, which lets that channel shrink.
set CHANNEL_DENSITY 10

# Timing repair
# With two lanes the repair after detailed placement and after the clock tree
# met its margins and still added 8,000 to 14,000 buffers on paths that met,
# so it runs only where a path misses.
set SETUP_REPAIR_WHEN_MET 0
# The dense derivative's global routing stage added about 2,200 slew buffers
# only for its 30% margin, while sign-off read at most 0.432 ns against the
# 0.5 ns limit. The closure stage still repairs to 0.45 ns.
set SLEW_MARGIN 15
# Each scan_en leaf drives about 26 pins over up to 900 um, where a buf_6
# took 562 slew buffers in the dense derivative.
set SCAN_ENABLE_LEAF_BUF sky130_fd_sc_hd__buf_12

# Closure after routing
# The buf_1 that synthesis put before the constant AXI response bit 0 drove
# the port at 0.506 ns of slew at sign-off, against 0.5 ns.
set CONSTANT_PORT_DRIVER sky130_fd_sc_hd__buf_4

# Clock tree
# Sign-off read 0.547 ns at the input of a branch buffer of the search's
# gated clock, against 0.5, so the closure stage gives the tree cells over
# their limit the next larger cell, or splits them by their loads.
set CLOSURE_CLOCK_DRIVERS 1
# The clk_core branch to 72 of the register file's 304 crossing registers ran
# over two nets of 606 and 956 um. The tree stage's estimate put those
# registers within 0.03 ns of the others, but sign-off read them 0.19 ns
# later, so the crossings with clk_axi reached 0.258 ns against the 0.2 ns
# bound. As in the low-power derivative and the speed grade, the tree builder
# keeps its cells this close.
set CTS_BUF_DISTANCE 400
# With that tree sign-off read the register file's crossing registers from
# 4.537 to 4.784 ns, which leaves clk_axi about 0.06 ns either side of their
# centre, and it read clk_axi 0.100 ns after their mean. The balance had
# measured -0.018 ns, but its 15 delay cells stood at one point until this
# stage's legalization spread them, which made clk_axi 0.111 ns later by the
# flow's own estimate. The balance now legalizes each delay cell before it
# measures.
set CLOCK_BALANCE_LEGAL 1
