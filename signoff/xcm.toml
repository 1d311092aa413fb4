# Revision 2 in rtl/, with the specification's locked bench. The release lays out revision 3 (xcm_rev3.toml); this
# configuration serves the function checks of rtl/ and a layout that the flow builds from it.
include = ["signoff/xcm.limits.toml", "signoff/xcm.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"

# the flow's copies add antenna gate areas to the SRAMs' inputs, so that the router protects them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Unread inputs of release 2.0's synthesized netlist: the reserved command bits, and the header bits of fields that
# no check reads (make unread-inputs holds a netlist to its list and to those fields).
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
