# 90 MHz speed grade: read after the compact derivative's settings, whose
# outline, macro arrangement, pins and spare groups it keeps

# Synthesis
# The AXI writes into the register file lost 2.75 ns between synthesis and
# the compact derivative's layout, the most of any class, because the
# synthesis margin did not reach the paths between the two clocks.
set SYNTH_CROSSING_MARGIN 1.2

# Closure after routing
# Sign-off's extraction reads slews and delays above the flow's own rules, so
# the closure stage repairs on the kit's slow-corner extraction rules, with a
# round kept for any gain.
set CLOSURE_RC_RULES {$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre}
set CLOSURE_ANY_GAIN 1
