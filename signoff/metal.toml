# Second revision after the metal-only stage, against the clamp stage's layout
[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ID change reconnects two spare multiplexers of the AXI register region
# and reroutes wires. Cells, fill cells, pins, outline and clock tree are those
# of the clamp stage's routed layout.
[frozen]
start = "build/eco_clamp/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
reason = "the ID change is made on metal and via layers only, after the base layers of the second revision are committed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Written down beside them: nets whose wires changed
[[goal]]
figure = "nets_rerouted"
