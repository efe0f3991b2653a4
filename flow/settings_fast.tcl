# 90 MHz speed grade: read after the compact derivative's settings, whose
# outline, macro arrangement, pins and spare groups it keeps

# Synthesis
# The AXI writes into the register file lost 2.75 ns between synthesis and
# the compact derivative's layout, the most of any class, because the
# synthesis margin did not reach the paths between the two clocks.
set SYNTH_CROSSING_MARGIN 1.2

# Placement
# At 90 MHz with the frequency detector, placement spread the derotator, the
# sine table and the detector (9,700 cells) into the channels between the
# FFT banks and below the lanes, and global routing failed there (16,752
# tracks over, 301% at its worst). They are fenced into the open floor east
# of the macros, beside the NCO and the loop.
set TRACKING_FENCE_PATTERNS {u_tracking.u_derotator.* u_tracking.u_sincos_rom.* u_tracking.u_frequency_detector.* u_tracking.u_integrate_dump.* u_tracking.u_carrier_nco.*}

# Closure after routing
# Sign-off's extraction reads slews and delays above the flow's own rules, so
# the closure stage repairs on the kit's slow-corner extraction rules, with a
# round kept for any gain.
set CLOSURE_RC_RULES {$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre}
set CLOSURE_ANY_GAIN 1

# Clock tree
# A branch net of clk_axi ran 920 um from its buffer to the leaves of the
# two AXI reset synchronizers at the north edge, and sign-off read 0.542 ns
# of slew at those leaves against 0.5. As in the low-power derivative, the
# tree builder keeps its cells this close.
set CTS_BUF_DISTANCE 400
# The 17 delay cells on clk_axi stand at its port, and the last of them, a
# clkbuf_2, drove the 240 um wire to the tree's root buffer: sign-off read
# 0.541 ns at the root's input against 0.5. After routing that cell takes a
# stronger one.
set CLOCK_ROOT_DRIVER sky130_fd_sc_hd__clkbuf_4
