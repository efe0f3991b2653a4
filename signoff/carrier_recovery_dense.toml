# Dense derivative: the compact derivative's function and clocks on a 3:2 core
# at 65% starting utilization
include = ["signoff/carrier_recovery_dense.limits.toml", "signoff/common.toml", "signoff/dense_power_sources.toml"]
name = "carrier_recovery_dense"
design = "$design"
patience = 3

[vars]
design = "build/dense/src/design.json"
constraints = "build/dense/src/constraints"
layout = "build/dense_layout"
netlist = "build/dense/synth/carrier_recovery.v"

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The IR-drop feed points are generated from the routed layout and committed
[[rebuilt]]
committed = "signoff/dense_power_sources.toml"
built = "$layout/power_sources.toml"
