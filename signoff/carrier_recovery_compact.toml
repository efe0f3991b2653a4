# Compact derivative: the second revision's function, synthesized afresh and
# laid out on the smaller outline
include = ["signoff/carrier_recovery_compact.limits.toml", "signoff/common.toml", "signoff/compact_power_sources.toml"]
name = "carrier_recovery_compact"
design = "$design"
patience = 3

[vars]
design = "build/eco/src/design.json"
constraints = "build/eco/src/constraints"
layout = "build/compact_layout"
netlist = "build/compact/synth/carrier_recovery.v"

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The IR-drop feed points are generated from the routed layout and committed
[[rebuilt]]
committed = "signoff/compact_power_sources.toml"
built = "$layout/power_sources.toml"
