# Settings of the block's sign-off that every layout of it shares: modes, macros, ports, crossings and lists.
# The configurations of the releases include it with the specification's limits.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# the reserved bits of the result and event formats
[[allow]]
what = "constant_output"
names = ["res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]",
    "res_data[7]", "res_data[8]", "res_data[9]", "res_data[10]", "res_data[11]", "res_data[12]", "evt_data[30]",
    "evt_data[31]"]
reason = "reserved bits of the result and event formats, which the interface defines as zero"
