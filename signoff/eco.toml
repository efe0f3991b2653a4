# Second revision: the late change on the routed base, signed off on its final
# layout after the metal-only ID change
[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The change adds and moves cells only inside the loop-filter and AXI
# register regions. The three new flip-flops join existing clk_core leaves, so
# the clock tree gains them as sinks:
#   handoff_sum_sign (loop filter): exact sign of the registered handoff sum
#   irq_status[6] (loop filter, beside the clamp): the sticky clamp flag
#   irq_enable[6] (AXI registers): its interrupt enable
[frozen]
start = "build/base/final.def"
keep = ["pins", "outline", "clock_tree", "placement"]
except = ["u_tracking.u_loop_filter.handoff_sum_sign$_DFF_P_", "u_register_file.irq_status[6]$_DFF_PP0_", "u_register_file.irq_enable[6]$_DFFE_PP0P_"]
reason = "macros, clock tree, pins and placement outside the loop-filter and AXI register regions are frozen; the new flip-flops are the late change's own registers on existing clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

# Written down beside the bound: cells the change removed or resized
[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"
