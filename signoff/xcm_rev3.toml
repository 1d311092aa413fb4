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
# The nets under except gain or lose a contact (L1M1_PR) on a pin of their own cells, whose li1 square lies inside
# the pin's li1, so the li1 mask stays release 2.0's; they are the nets that scripts/new_contacts.py lists for
# revision 3's layout (make rev3-contacts, which fails when this list differs from the layout or when an li1 shape
# is anything but such a contact).
[frozen]
start = "build/flow/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["li1", "met5", "via4"]
reason = "each listed net gains or loses a contact on a pin of its own cells, and the contact's li1 square lies inside that pin, so the li1 mask is unchanged"
except = [
  "_02615_",
  "_03003_",
  "_03928_",
  "_04753_",
  "_04758_",
  "_04760_",
  "_04780_",
  "_05219_",
  "_05538_",
  "antnet19074",
  "net10326",
  "net10328",
  "net10520",
  "net12650",
  "net16640",
  "net17416",
  "net5398",
  "net6987",
  "net9622",
  "net996",
  "rev3_buffer_26",
  "rev3_buffer_27",
  "rev3_buffer_28",
  "rev3_buffer_29",
  "rev3_high_g04",
  "rev3_high_g08",
  "rev3_high_g12",
  "rev3_high_g20",
  "rev3_high_g46",
  "rev3_high_g48",
  "rev3_net_1",
  "rev3_net_10",
  "rev3_net_11",
  "rev3_net_12",
  "rev3_net_13",
  "rev3_net_14",
  "rev3_net_15",
  "rev3_net_16",
  "rev3_net_17",
  "rev3_net_18",
  "rev3_net_19",
  "rev3_net_2",
  "rev3_net_20",
  "rev3_net_21",
  "rev3_net_22",
  "rev3_net_23",
  "rev3_net_24",
  "rev3_net_25",
  "rev3_net_26",
  "rev3_net_27",
  "rev3_net_28",
  "rev3_net_29",
  "rev3_net_3",
  "rev3_net_4",
  "rev3_net_5",
  "rev3_net_6",
  "rev3_net_7",
  "rev3_net_8",
  "rev3_net_9",
  "rev3_spare_1",
  "rev3_spare_10",
  "rev3_spare_11",
  "rev3_spare_12",
  "rev3_spare_13",
  "rev3_spare_14",
  "rev3_spare_15",
  "rev3_spare_16",
  "rev3_spare_17",
  "rev3_spare_18",
  "rev3_spare_19",
  "rev3_spare_2",
  "rev3_spare_20",
  "rev3_spare_21",
  "rev3_spare_22",
  "rev3_spare_23",
  "rev3_spare_24",
  "rev3_spare_25",
  "rev3_spare_3",
  "rev3_spare_4",
  "rev3_spare_5",
  "rev3_spare_6",
  "rev3_spare_7",
  "rev3_spare_8",
  "rev3_spare_9",
  "spare_g01_lo",
  "spare_g04_lo",
  "spare_g06_lo",
  "spare_g08_lo",
  "spare_g11_lo",
  "spare_g12_lo",
  "spare_g13_lo",
  "spare_g14_lo",
  "spare_g18_lo",
  "spare_g19_lo",
  "spare_g20_lo",
  "spare_g21_lo",
  "spare_g30_lo",
  "spare_g43_lo",
  "spare_g46_lo",
  "spare_g47_lo",
  "spare_g48_lo",
  "spare_g49_lo",
  "spare_g50_lo",
  "u_heap.heap_error_info[0]",
  "u_heap.heap_error_info[10]",
  "u_heap.heap_error_info[1]",
  "u_heap.heap_error_info[2]",
  "u_heap.heap_error_info[3]",
  "u_heap.heap_error_info[4]",
  "u_heap.heap_error_info[5]",
  "u_heap.heap_error_info[6]",
  "u_heap.heap_error_info[9]",
  "u_heap.heap_error_valid",
  "u_pipe.u_result_queue.g_entry[6].stored[5]",
  "u_regs.heap_error_log[10]",
  "u_regs.heap_error_log[1]",
  "u_regs.heap_error_log[2]",
  "u_regs.heap_error_log[30]",
  "u_regs.heap_error_log[31]",
  "u_regs.heap_error_log[3]",
  "u_regs.heap_error_log[4]",
  "u_regs.heap_error_log[5]",
  "u_regs.heap_error_log[6]",
  "u_regs.heap_error_log[7]",
]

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
