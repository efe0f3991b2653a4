# Carrier recovery block, sign-off configuration for both revisions
include = ["signoff/carrier_recovery.limits.toml", "signoff/common.toml", "signoff/$variant.toml", "signoff/power_sources.toml"]
name = "carrier_recovery-$variant"
design = "$design"
patience = 3

[vars]
variant = "base"
design = "design.json"
constraints = "constraints"
layout = "build/base"
netlist = "build/flow/synth/carrier_recovery.v"

# The IR-drop feed points are generated from the routed layout and committed
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$layout/power_sources.toml"
