# 90 MHz speed grade: the compact derivative's function, outline and floorplan
# at clk_core 11.11 ns
include = ["signoff/carrier_recovery_fast.limits.toml", "signoff/common.toml", "signoff/fast_power_sources.toml"]
name = "carrier_recovery_fast"
design = "$design"
patience = 3

[vars]
design = "build/fast/src/design.json"
constraints = "build/fast/src/constraints"
layout = "build/fast_layout"
netlist = "build/fast/synth/carrier_recovery.v"

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The IR-drop feed points are generated from the routed layout and committed
[[rebuilt]]
committed = "signoff/fast_power_sources.toml"
built = "$layout/power_sources.toml"
