# Settings of the block's sign-off that every layout of it shares: modes, macros, ports, crossings and lists.
# The configurations of the releases include it with the specification's limits.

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

# Unread inputs: the reserved command bits, and the header fields that no check reads (DF_CTL, F_CTL but for its
# exchange context, end of sequence and sequence initiative bits, TYPE, CS_CTL, R_CTL, and D_ID of a received or
# S_ID of a sent frame).
[[allow]]
what = "unread_input"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]",
    "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]",
    "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]",
    "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]",
    "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]",
    "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]",
    "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]",
    "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "hdr_rx0_data[80]",
    "hdr_rx0_data[81]", "hdr_rx0_data[82]", "hdr_rx0_data[83]", "hdr_rx0_data[84]", "hdr_rx0_data[85]",
    "hdr_rx0_data[86]", "hdr_rx0_data[87]", "hdr_rx0_data[96]", "hdr_rx0_data[97]", "hdr_rx0_data[98]",
    "hdr_rx0_data[99]", "hdr_rx0_data[100]", "hdr_rx0_data[101]", "hdr_rx0_data[102]", "hdr_rx0_data[103]",
    "hdr_rx0_data[104]", "hdr_rx0_data[105]", "hdr_rx0_data[106]", "hdr_rx0_data[107]", "hdr_rx0_data[108]",
    "hdr_rx0_data[109]", "hdr_rx0_data[110]", "hdr_rx0_data[111]", "hdr_rx0_data[113]", "hdr_rx0_data[114]",
    "hdr_rx0_data[116]", "hdr_rx0_data[120]", "hdr_rx0_data[121]", "hdr_rx0_data[122]", "hdr_rx0_data[123]",
    "hdr_rx0_data[124]", "hdr_rx0_data[125]", "hdr_rx0_data[126]", "hdr_rx0_data[127]", "hdr_rx0_data[152]",
    "hdr_rx0_data[153]", "hdr_rx0_data[154]", "hdr_rx0_data[155]", "hdr_rx0_data[156]", "hdr_rx0_data[157]",
    "hdr_rx0_data[158]", "hdr_rx0_data[159]", "hdr_rx0_data[160]", "hdr_rx0_data[161]", "hdr_rx0_data[162]",
    "hdr_rx0_data[163]", "hdr_rx0_data[164]", "hdr_rx0_data[165]", "hdr_rx0_data[166]", "hdr_rx0_data[167]",
    "hdr_rx0_data[168]", "hdr_rx0_data[169]", "hdr_rx0_data[170]", "hdr_rx0_data[171]", "hdr_rx0_data[172]",
    "hdr_rx0_data[173]", "hdr_rx0_data[174]", "hdr_rx0_data[175]", "hdr_rx0_data[176]", "hdr_rx0_data[177]",
    "hdr_rx0_data[178]", "hdr_rx0_data[179]", "hdr_rx0_data[180]", "hdr_rx0_data[181]", "hdr_rx0_data[182]",
    "hdr_rx0_data[183]", "hdr_rx0_data[184]", "hdr_rx0_data[185]", "hdr_rx0_data[186]", "hdr_rx0_data[187]",
    "hdr_rx0_data[188]", "hdr_rx0_data[189]", "hdr_rx0_data[190]", "hdr_rx0_data[191]", "hdr_rx1_data[80]",
    "hdr_rx1_data[81]", "hdr_rx1_data[82]", "hdr_rx1_data[83]", "hdr_rx1_data[84]", "hdr_rx1_data[85]",
    "hdr_rx1_data[86]", "hdr_rx1_data[87]", "hdr_rx1_data[96]", "hdr_rx1_data[97]", "hdr_rx1_data[98]",
    "hdr_rx1_data[99]", "hdr_rx1_data[100]", "hdr_rx1_data[102]", "hdr_rx1_data[104]", "hdr_rx1_data[105]",
    "hdr_rx1_data[106]", "hdr_rx1_data[107]", "hdr_rx1_data[108]", "hdr_rx1_data[109]", "hdr_rx1_data[110]",
    "hdr_rx1_data[113]", "hdr_rx1_data[114]", "hdr_rx1_data[116]", "hdr_rx1_data[120]", "hdr_rx1_data[121]",
    "hdr_rx1_data[122]", "hdr_rx1_data[123]", "hdr_rx1_data[124]", "hdr_rx1_data[125]", "hdr_rx1_data[126]",
    "hdr_rx1_data[127]", "hdr_rx1_data[152]", "hdr_rx1_data[153]", "hdr_rx1_data[154]", "hdr_rx1_data[155]",
    "hdr_rx1_data[156]", "hdr_rx1_data[157]", "hdr_rx1_data[158]", "hdr_rx1_data[159]", "hdr_rx1_data[163]",
    "hdr_rx1_data[165]", "hdr_rx1_data[167]", "hdr_rx1_data[173]", "hdr_rx1_data[181]", "hdr_rx1_data[184]",
    "hdr_rx1_data[185]", "hdr_rx1_data[186]", "hdr_rx1_data[187]", "hdr_rx1_data[188]", "hdr_rx1_data[189]",
    "hdr_rx1_data[190]", "hdr_rx1_data[191]", "hdr_tx0_data[80]", "hdr_tx0_data[81]", "hdr_tx0_data[82]",
    "hdr_tx0_data[83]", "hdr_tx0_data[84]", "hdr_tx0_data[85]", "hdr_tx0_data[86]", "hdr_tx0_data[87]",
    "hdr_tx0_data[96]", "hdr_tx0_data[97]", "hdr_tx0_data[98]", "hdr_tx0_data[99]", "hdr_tx0_data[100]",
    "hdr_tx0_data[101]", "hdr_tx0_data[102]", "hdr_tx0_data[103]", "hdr_tx0_data[104]", "hdr_tx0_data[105]",
    "hdr_tx0_data[106]", "hdr_tx0_data[107]", "hdr_tx0_data[108]", "hdr_tx0_data[114]", "hdr_tx0_data[116]",
    "hdr_tx0_data[120]", "hdr_tx0_data[121]", "hdr_tx0_data[122]", "hdr_tx0_data[123]", "hdr_tx0_data[124]",
    "hdr_tx0_data[125]", "hdr_tx0_data[126]", "hdr_tx0_data[127]", "hdr_tx0_data[128]", "hdr_tx0_data[129]",
    "hdr_tx0_data[130]", "hdr_tx0_data[131]", "hdr_tx0_data[132]", "hdr_tx0_data[133]", "hdr_tx0_data[134]",
    "hdr_tx0_data[135]", "hdr_tx0_data[136]", "hdr_tx0_data[137]", "hdr_tx0_data[138]", "hdr_tx0_data[139]",
    "hdr_tx0_data[140]", "hdr_tx0_data[141]", "hdr_tx0_data[142]", "hdr_tx0_data[143]", "hdr_tx0_data[144]",
    "hdr_tx0_data[145]", "hdr_tx0_data[146]", "hdr_tx0_data[147]", "hdr_tx0_data[148]", "hdr_tx0_data[149]",
    "hdr_tx0_data[150]", "hdr_tx0_data[151]", "hdr_tx0_data[152]", "hdr_tx0_data[153]", "hdr_tx0_data[154]",
    "hdr_tx0_data[155]", "hdr_tx0_data[156]", "hdr_tx0_data[157]", "hdr_tx0_data[158]", "hdr_tx0_data[159]",
    "hdr_tx0_data[184]", "hdr_tx0_data[185]", "hdr_tx0_data[186]", "hdr_tx0_data[187]", "hdr_tx0_data[188]",
    "hdr_tx0_data[189]", "hdr_tx0_data[190]", "hdr_tx0_data[191]", "hdr_tx1_data[80]", "hdr_tx1_data[81]",
    "hdr_tx1_data[82]", "hdr_tx1_data[83]", "hdr_tx1_data[84]", "hdr_tx1_data[85]", "hdr_tx1_data[86]",
    "hdr_tx1_data[87]", "hdr_tx1_data[96]", "hdr_tx1_data[97]", "hdr_tx1_data[98]", "hdr_tx1_data[99]",
    "hdr_tx1_data[100]", "hdr_tx1_data[102]", "hdr_tx1_data[103]", "hdr_tx1_data[104]", "hdr_tx1_data[105]",
    "hdr_tx1_data[107]", "hdr_tx1_data[108]", "hdr_tx1_data[110]", "hdr_tx1_data[113]", "hdr_tx1_data[114]",
    "hdr_tx1_data[116]", "hdr_tx1_data[120]", "hdr_tx1_data[121]", "hdr_tx1_data[122]", "hdr_tx1_data[123]",
    "hdr_tx1_data[124]", "hdr_tx1_data[125]", "hdr_tx1_data[126]", "hdr_tx1_data[127]", "hdr_tx1_data[128]",
    "hdr_tx1_data[129]", "hdr_tx1_data[130]", "hdr_tx1_data[131]", "hdr_tx1_data[132]", "hdr_tx1_data[133]",
    "hdr_tx1_data[134]", "hdr_tx1_data[135]", "hdr_tx1_data[136]", "hdr_tx1_data[137]", "hdr_tx1_data[138]",
    "hdr_tx1_data[139]", "hdr_tx1_data[140]", "hdr_tx1_data[141]", "hdr_tx1_data[142]", "hdr_tx1_data[143]",
    "hdr_tx1_data[144]", "hdr_tx1_data[145]", "hdr_tx1_data[146]", "hdr_tx1_data[147]", "hdr_tx1_data[148]",
    "hdr_tx1_data[149]", "hdr_tx1_data[150]", "hdr_tx1_data[151]", "hdr_tx1_data[152]", "hdr_tx1_data[153]",
    "hdr_tx1_data[154]", "hdr_tx1_data[155]", "hdr_tx1_data[156]", "hdr_tx1_data[157]", "hdr_tx1_data[158]",
    "hdr_tx1_data[159]", "hdr_tx1_data[184]", "hdr_tx1_data[185]", "hdr_tx1_data[186]", "hdr_tx1_data[187]",
    "hdr_tx1_data[188]", "hdr_tx1_data[189]", "hdr_tx1_data[190]", "hdr_tx1_data[191]"]
reason = "the interface leaves these command bits reserved and these header fields unchecked"

# the reserved bits of the result and event formats
[[allow]]
what = "constant_output"
names = ["res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]",
    "res_data[7]", "res_data[8]", "res_data[9]", "res_data[10]", "res_data[11]", "res_data[12]", "evt_data[30]",
    "evt_data[31]"]
reason = "reserved bits of the result and event formats, which the interface defines as zero"
