# Base revision
[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"
