# Dense derivative: read after the compact derivative's settings, whose macro
# arrangement, pins and spare groups it keeps on a smaller core

# Floorplan
# The same 3:2 core, sized for 65% starting utilization of its own netlist
set CORE_UTILIZATION 65

# Keep-out
# A repair cell at the end of a row beside the keep-out had its pin reached by
# met1 0.28 um inside the square, so the rows there end a few sites short.
set KEEPOUT_ROW_GAP 2

# Placement
# Global placement weights nets by slack but keeps none of its own buffers,
# which it placed while the cells were still spread out; electrical repair
# in detailed placement buffers the settled placement instead.
set PLACE_TIMING_REPAIR 0

# Timing repair
# On the compact derivative's routed layout, sign-off read hold at most
# 0.075 ns worse than the flow's placement estimate and 0.072 ns worse than
# its own extraction, over the 11,535 endpoints under 0.4 ns (hold
# correlation, specification), so both hold margins keep 0.1 ns.
set HOLD_MARGIN 0.1
set ROUTED_HOLD_MARGIN 0.1

# Macros
# Channel widths from the compact derivative's global routes (area budget,
# specification). The north channel carries only the lanes' read pins and
# the north ports, and gives up half its width.
set BOTTOM_CHANNEL 70
set CAPTURE_ROW_CHANNEL 170
set TOP_CHANNEL 50

# Logic in the channels, their crossings and the gaps to the core edge is
# capped, so that the macros' pins keep the tracks that the compact
# derivative's global routes needed there, and the rest of the logic spreads
# over the tracking strip.
set CHANNEL_DENSITY 25
set PLACE_DENSITY 0.55

# Spare groups
# On the 300 um grid the lowest core left a cell between lanes 1 and 2 at
# 314 um from its nearest group (along the routing grid), so the grid is finer.
set SPARE_GROUP_PITCH 270

# Clock tree
# clk_axi is balanced against the clk_core registers that exchange data with
# it, the register file beside the AXI pins, rather than against all of
# clk_core's registers.
set CLOCK_BALANCE_SINKS crossing

# Closure after routing
# Sign-off's extraction read two repair buffers' slews at 0.64 ns against the
# 0.5 ns limit in the first layout, so the closure stage repairs on the kit's
# slow-corner extraction rules, with a round kept for any gain, as the speed
# grade's does.
set CLOSURE_RC_RULES {$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre}
set CLOSURE_ANY_GAIN 1
