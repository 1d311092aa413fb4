# Revision 2: the held context error log, made as a functional change on release 1.2's routed layout. The patched
# sources are a copy that make writes (build/rev2/src, from the patches under eco/rev2/).
include = "signoff/xcm.common.toml"
name = "xcm_rev2"
design = "build/rev2/design.json"

[files]
synth = "build/rev2/flow/1_synth.v"
def = "build/rev2/flow/7_final.def"
gds = "build/rev2/flow/7_final.gds"

# the patch changes cones inside the register file and nothing at the pins, in the clock tree or on met5
[frozen]
start = "build/flow/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5", "via4"]
except = ["_20224_", "_20225_", "_20226_", "_20227_", "_20228_", "_20229_", "_20230_", "_20231_", "_20232_", "_20233_",
    "_20254_"]
reason = "the gates that gave ctx_error_log[9:0] and [30] their next state in release 1.2; the patch's cones replace them, and nothing else read them"

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
