# Late change: NCO frequency clamp and sticky clamp flag
[files]
synth = "build/eco/synth/carrier_recovery.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/base/final.def"
keep = ["pins", "outline", "clock_tree"]
reason = "macros, clock tree, pins and placement outside the loop-filter and AXI register regions are frozen"
