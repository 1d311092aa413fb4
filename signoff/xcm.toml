# Release 2.0: the layout that the flow builds from rtl/.
include = ["signoff/xcm.limits.toml", "signoff/xcm.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"
