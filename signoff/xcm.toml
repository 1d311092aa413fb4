include = "signoff/xcm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the flow's copies add antenna gate areas to the SRAMs' inputs, so that the router protects them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# in the func mode the chains hold still, and their ports keep the shift mode's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAMs' Liberty sets 0.04 ns on address and mask pins, which no cell of the kit drives; the pins are held to the constraints' 1.0 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after placement"

# crossings between clk and apb_pclk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asserted at any time; each reaches only the two-register synchronizers of its domains (rst_n those of clk and apb_pclk)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "APB request level, passed to the core through u_apb.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_n"]
reason = "core acknowledge level, passed back through u_apb.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_address", "u_apb.hold_write_data"]
reason = "held in the APB domain while the request is up; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_read_data", "u_apb.core_error"]
reason = "held in the core while the acknowledge is up; the APB side reads them only after the synchronized acknowledge"
