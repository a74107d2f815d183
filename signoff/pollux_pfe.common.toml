# Pollux-PFE shared sign-off settings

# Scan inputs in the functional mode: no functional path, half their chain's period as in the shift mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

# SRAMs, each with its own behavioural model
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awlen", "axi_awburst[1]", "axi_awsize[1]",
]
reason = "AXI write address bits 4:0 are zero for 32-byte descriptors, and AWLEN, AWBURST[1] and AWSIZE[1] are fixed by the single-beat INCR write of 32 bytes; the outputs read zero in these bits whether or not AWVALID is high"

[[allow]]
what = "constant_output"
names = [
  "axi_wdata[153]", "axi_wdata[154]", "axi_wdata[155]", "axi_wdata[156]", "axi_wdata[157]", "axi_wdata[158]", "axi_wdata[159]", "axi_wdata[166]",
  "axi_wdata[167]", "axi_wdata[176]", "axi_wdata[177]", "axi_wdata[178]", "axi_wdata[179]", "axi_wdata[180]", "axi_wdata[181]", "axi_wdata[182]",
  "axi_wdata[183]", "axi_wdata[184]", "axi_wdata[185]", "axi_wdata[186]", "axi_wdata[187]", "axi_wdata[188]", "axi_wdata[189]", "axi_wdata[190]",
  "axi_wdata[191]", "axi_wdata[192]", "axi_wdata[193]", "axi_wdata[194]", "axi_wdata[195]", "axi_wdata[196]", "axi_wdata[197]", "axi_wdata[198]",
  "axi_wdata[199]", "axi_wdata[200]", "axi_wdata[201]", "axi_wdata[202]", "axi_wdata[203]", "axi_wdata[204]", "axi_wdata[205]", "axi_wdata[206]",
  "axi_wdata[207]", "axi_wdata[208]", "axi_wdata[209]", "axi_wdata[210]", "axi_wdata[211]", "axi_wdata[212]", "axi_wdata[213]", "axi_wdata[214]",
  "axi_wdata[215]", "axi_wdata[216]", "axi_wdata[217]", "axi_wdata[218]", "axi_wdata[219]", "axi_wdata[220]", "axi_wdata[221]", "axi_wdata[222]",
  "axi_wdata[223]", "axi_wdata[224]", "axi_wdata[225]", "axi_wdata[226]", "axi_wdata[227]", "axi_wdata[228]", "axi_wdata[229]", "axi_wdata[230]",
  "axi_wdata[231]", "axi_wdata[232]", "axi_wdata[233]", "axi_wdata[234]", "axi_wdata[235]", "axi_wdata[236]", "axi_wdata[237]", "axi_wdata[238]",
  "axi_wdata[239]", "axi_wdata[240]", "axi_wdata[241]", "axi_wdata[242]", "axi_wdata[243]", "axi_wdata[244]", "axi_wdata[245]", "axi_wdata[246]",
  "axi_wdata[247]", "axi_wdata[248]", "axi_wdata[249]", "axi_wdata[250]", "axi_wdata[251]", "axi_wdata[252]", "axi_wdata[253]", "axi_wdata[254]",
]
reason = "descriptor bits that the interface defines as zero (above the direction bit, between the index and generation fields, and below the valid bit)"

[[allow]]
what = "constant_output"
names = [
  "sch_data[38]", "sch_data[39]", "sch_data[52]", "sch_data[53]", "sch_data[54]",
  "sch_data[55]", "sch_data[56]", "sch_data[57]", "sch_data[58]", "sch_data[59]", "sch_data[60]", "sch_data[61]", "sch_data[62]",
  "sch_data[63]", "rsp_data[38]", "rsp_data[39]", "rsp_data[52]", "rsp_data[53]",
  "rsp_data[54]", "rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]", "rsp_data[59]", "rsp_data[60]", "rsp_data[61]",
  "rsp_data[62]", "rsp_data[63]",
]
reason = "resume request bits 39:38 and 63:52, which the request format leaves at zero"

[[allow]]
what = "unread_input"
names = [
  "db_data[16]", "db_data[17]", "db_data[18]", "db_data[19]", "db_data[20]", "db_data[21]", "db_data[22]", "db_data[23]",
  "db_data[24]", "db_data[25]", "db_data[26]", "db_data[27]", "db_data[28]", "db_data[29]", "db_data[30]", "db_data[31]",
  "db_data[32]", "db_data[33]", "db_data[34]", "db_data[35]", "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]",
  "db_data[40]", "db_data[41]", "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]", "db_data[46]", "db_data[47]",
  "db_data[48]", "db_data[49]", "db_data[50]", "db_data[51]", "db_data[52]", "db_data[53]", "db_data[54]", "db_data[55]",
  "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]",
  "flt_data[157]", "flt_data[158]", "flt_data[159]", "flt_data[160]",
  "flt_data[161]", "flt_data[162]", "flt_data[163]", "flt_data[164]", "flt_data[165]", "flt_data[166]", "flt_data[167]", "flt_data[168]",
  "flt_data[169]", "flt_data[170]", "flt_data[171]", "flt_data[172]", "flt_data[173]", "flt_data[174]", "flt_data[175]", "flt_data[176]",
  "flt_data[177]", "flt_data[178]", "flt_data[179]", "flt_data[180]", "flt_data[181]", "flt_data[182]", "flt_data[183]", "flt_data[184]",
  "flt_data[185]", "flt_data[186]", "flt_data[187]", "flt_data[188]", "flt_data[189]", "flt_data[190]", "flt_data[191]", "reg_addr[0]",
  "reg_addr[1]",
]
reason = "doorbell bits 63:16, fault record bits 191:157 (reserved) and register address bits 1:0 are ignored by the interface"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, are stitched by location after global placement and again in the clock tree's order after the tree; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through each domain's reset synchronizer; the register handshake takes rst_reg_n through plain two-stage synchronizers in both clocks, and the core reset through a plain two-stage synchronizer of its synchronizer's output in clk_core, which asserts and releases it in step with the clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_q*", "u_regs.acknowledge_q*"]
reason = "request and acknowledge toggles of the register port, each taken through a two-stage pfe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_q*", "u_regport.address_q*", "u_regport.write_data_q*", "u_regs.read_data_q*"]
reason = "write flag, address, write data and read data stay in their registers while the toggles travel, and are taken only once the synchronized toggle has changed"
