# Base revision
[files]
synth = "build/flow/synth/carrier_recovery.v"
def = "build/base/final.def"
gds = "build/base/final.gds"
