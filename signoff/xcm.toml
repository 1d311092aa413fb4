include = "signoff/xcm.common.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"

