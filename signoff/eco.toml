# Second revision: the late change on the routed base
[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/base/final.def"
keep = ["pins", "outline", "clock_tree", "placement"]
reason = "macros, clock tree, pins and placement outside the loop-filter and AXI register regions are frozen"

[[goal]]
figure = "cells_added + cells_moved"
max = 250
