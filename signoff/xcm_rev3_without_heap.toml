# Revision 3 with the locked heap run left out, for the figures of coverage and mutants on the other runs alone
# (make rev3-coverage-without-heap). It judges nothing of the release, which signoff/xcm_rev3.toml signs.
include = ["signoff/xcm.limits.toml", "signoff/xcm.common.toml", "signoff/xcm_rev3.unread.toml"]
name = "xcm_rev3_without_heap"
design = "build/rev3/design_without_heap.json"

[files]
synth = "build/release/flow/1_synth.v"
def = "build/release/flow/7_final.def"
gds = "build/release/flow/7_final.gds"

# the flow's copies add antenna gate areas to the SRAMs' inputs, so that the router protects them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/release/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/release/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the upset heap words of the Interface document's Timers section, on their own bench
[[extra_bench]]
top = "xcm_upset_tb"
files = ["tests/upset/xcm_upset_tb.sv"]
plusargs = ["+test=upset_a", "+test=upset_a_close", "+test=upset_b", "+test=upset_c", "+test=upset_d", "+test=tick_divider"]
