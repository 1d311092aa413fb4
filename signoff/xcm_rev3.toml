# Revision 3: the held heap error log, made in metal alone on release 2.0's routed layout. The patched sources are a
# copy that make writes (build/rev3/src, from the patches under eco/rev3/), and the layout is the metal-only flow's.
include = ["signoff/xcm.limits.toml", "signoff/xcm.common.toml"]
name = "xcm_rev3"
design = "build/rev3/design.json"

[files]
synth = "build/rev3/flow/1_synth.v"
def = "build/rev3/flow/7_final.def"
gds = "build/rev3/flow/7_final.gds"

# Every cell stays as release 2.0 placed it, spares and fill included; the change is in mcon and met1 to met4 alone.
[frozen]
start = "build/flow/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["li1", "met5", "via4"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
