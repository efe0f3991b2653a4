# Second revision: the patched RTL laid out by the base's stages and settings
[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The second revision keeps the base's die, core and pins, so the two
# revisions are interchangeable at the chip's top level.
[frozen]
start = "build/base/final.def"
keep = ["pins", "outline"]
reason = "both revisions are delivered for the same place in the chip, so the outline and pins are frozen; cells, clock tree and routing are those of the second revision's own layout"
