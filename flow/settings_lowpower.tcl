# Low-power derivative: read after the compact derivative's settings, whose
# outline, macro arrangement, pins and spare groups it keeps

# Closure after routing
# Sign-off's extraction read the derivative's worst path 0.22 ns slower than
# the flow's own rules did, so the closure stage repairs on the kit's
# slow-corner extraction rules, and keeps a round for any gain, since its
# last rounds were undone with slews still over the limit.
set CLOSURE_RC_RULES {$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre}
set CLOSURE_ANY_GAIN 1

# Clock tree
# The root net of the search's gated tree ran 1,813 um to a branch buffer
# between two lane macros, and sign-off read 0.55 ns of slew on it. Buffers
# put on long clock nets after the tree cured that but unbalanced the tree,
# so the tree builder itself now keeps its cells this close.
set CTS_BUF_DISTANCE 400

# Sign-off read 0.841 ns at the input of a clk_core branch buffer and 0.763 ns
# at its neighbour, both on the net of one clkbuf_4 that spans 540 um, and
# the closure's own extraction read 0.725 ns. The closure stage gives such
# tree cells the next larger cell.
set CLOSURE_CLOCK_DRIVERS 1

# Detailed routing
# Sign-off's DRC found two contacts 0.30 um long (ct.1_b allows 0.17 um) in
# two sdfstp_1 loop-filter registers. The router had put a contact on the
# SET_B pin's li1 beside the cell's own contact under the met1 pad, which the
# platform's LEF leaves out of that port, and the two merged.
set BLOCK_HIDDEN_CONTACTS 1
