include = "signoff/stlb.limits.toml"
design = "build/src/design.json"

[files]
synth = "build/top/synth/stlb.v"
def = "build/top/finish/stlb.def"
gds = "build/top/finish/stlb.gds"

[[mode]]
name = "func"
sdc = ["constraints/stlb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stlb.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "stlb_bank"
lef = "build/bank/views/stlb_bank.lef"
gds = "build/bank/finish/stlb_bank.gds"
lib = { slow = "build/bank/views/stlb_bank_SS.lib", fast = "build/bank/views/stlb_bank_FF.lib", typical = "build/bank/views/stlb_bank_TT.lib" }

[[inserted]]
hold = { scan_en = 0, "stlb_bank/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, through the banks' scan inputs, which the RTL ties low"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_apb_control.ctrl", "u_hub.u_apb_control.err_clear_request", "u_hub.u_apb_control.inject_request", "u_hub.u_apb_control.inject_acknowledge", "u_hub.u_parity_log.clear_acknowledge_clk", "u_hub.u_parity_log.copy_acknowledge", "u_hub.u_parity_log.copy_request"]
reason = "toggle requests and acknowledges of the APB handshakes, and the enables, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_hub.u_apb_reset_sync.u_first", "u_hub.u_apb_reset_sync.u_second"]
reason = "asserted asynchronously and released through the apb_pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_hub.g_port[*].u_port_stage.u_reset_sync.u_first", "u_hub.g_port[*].u_port_stage.u_reset_sync.u_second", "u_hub.u_reset_sync.u_first", "u_hub.u_reset_sync.u_second"]
reason = "asserted asynchronously and released through the clk reset synchronizers of the hub and the port stages"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_parity_log.snapshot"]
to = ["u_hub.u_parity_log.apb_err_count", "u_hub.u_parity_log.apb_err_last_bank", "u_hub.u_parity_log.apb_err_last_code", "u_hub.u_parity_log.apb_err_last_valid", "u_hub.u_parity_log.apb_err_last_way"]
reason = "the error log's snapshot is held from its copy request until the acknowledge, and the APB registers take it when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_apb_control.inject_data_word"]
to = ["u_hub.u_apb_control.inject_word_clk"]
reason = "held while an injection request is open, and taken in clk when the synchronized request is seen"

[[crossing]]
scheme = "other"
from = ["scan_lockup_0"]
to = ["g_bank[*].u_bank.scan_in"]
reason = "scan step of chain 0 from the APB flops through the lockup latch; the bank captures scan_in only while scan_en is high, when both clocks come from the shift clock"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch of scan chain 0, between its apb_pclk flops and its clk flops"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB registers are at most two bits wide, so write data bits 31 to 2 are ignored"

# bits 11:9 and 63:44 of each of the eight descriptors
[[allow]]
what = "unread_input"
names = [
  "fill_line[9]", "fill_line[10]", "fill_line[11]", "fill_line[44]", "fill_line[45]", "fill_line[46]", "fill_line[47]", "fill_line[48]", "fill_line[49]", "fill_line[50]", "fill_line[51]", "fill_line[52]", "fill_line[53]", "fill_line[54]", "fill_line[55]", "fill_line[56]", "fill_line[57]", "fill_line[58]", "fill_line[59]", "fill_line[60]", "fill_line[61]", "fill_line[62]", "fill_line[63]",
  "fill_line[73]", "fill_line[74]", "fill_line[75]", "fill_line[108]", "fill_line[109]", "fill_line[110]", "fill_line[111]", "fill_line[112]", "fill_line[113]", "fill_line[114]", "fill_line[115]", "fill_line[116]", "fill_line[117]", "fill_line[118]", "fill_line[119]", "fill_line[120]", "fill_line[121]", "fill_line[122]", "fill_line[123]", "fill_line[124]", "fill_line[125]", "fill_line[126]", "fill_line[127]",
  "fill_line[137]", "fill_line[138]", "fill_line[139]", "fill_line[172]", "fill_line[173]", "fill_line[174]", "fill_line[175]", "fill_line[176]", "fill_line[177]", "fill_line[178]", "fill_line[179]", "fill_line[180]", "fill_line[181]", "fill_line[182]", "fill_line[183]", "fill_line[184]", "fill_line[185]", "fill_line[186]", "fill_line[187]", "fill_line[188]", "fill_line[189]", "fill_line[190]", "fill_line[191]",
  "fill_line[201]", "fill_line[202]", "fill_line[203]", "fill_line[236]", "fill_line[237]", "fill_line[238]", "fill_line[239]", "fill_line[240]", "fill_line[241]", "fill_line[242]", "fill_line[243]", "fill_line[244]", "fill_line[245]", "fill_line[246]", "fill_line[247]", "fill_line[248]", "fill_line[249]", "fill_line[250]", "fill_line[251]", "fill_line[252]", "fill_line[253]", "fill_line[254]", "fill_line[255]",
  "fill_line[265]", "fill_line[266]", "fill_line[267]", "fill_line[300]", "fill_line[301]", "fill_line[302]", "fill_line[303]", "fill_line[304]", "fill_line[305]", "fill_line[306]", "fill_line[307]", "fill_line[308]", "fill_line[309]", "fill_line[310]", "fill_line[311]", "fill_line[312]", "fill_line[313]", "fill_line[314]", "fill_line[315]", "fill_line[316]", "fill_line[317]", "fill_line[318]", "fill_line[319]",
  "fill_line[329]", "fill_line[330]", "fill_line[331]", "fill_line[364]", "fill_line[365]", "fill_line[366]", "fill_line[367]", "fill_line[368]", "fill_line[369]", "fill_line[370]", "fill_line[371]", "fill_line[372]", "fill_line[373]", "fill_line[374]", "fill_line[375]", "fill_line[376]", "fill_line[377]", "fill_line[378]", "fill_line[379]", "fill_line[380]", "fill_line[381]", "fill_line[382]", "fill_line[383]",
  "fill_line[393]", "fill_line[394]", "fill_line[395]", "fill_line[428]", "fill_line[429]", "fill_line[430]", "fill_line[431]", "fill_line[432]", "fill_line[433]", "fill_line[434]", "fill_line[435]", "fill_line[436]", "fill_line[437]", "fill_line[438]", "fill_line[439]", "fill_line[440]", "fill_line[441]", "fill_line[442]", "fill_line[443]", "fill_line[444]", "fill_line[445]", "fill_line[446]", "fill_line[447]",
  "fill_line[457]", "fill_line[458]", "fill_line[459]", "fill_line[492]", "fill_line[493]", "fill_line[494]", "fill_line[495]", "fill_line[496]", "fill_line[497]", "fill_line[498]", "fill_line[499]", "fill_line[500]", "fill_line[501]", "fill_line[502]", "fill_line[503]", "fill_line[504]", "fill_line[505]", "fill_line[506]", "fill_line[507]", "fill_line[508]", "fill_line[509]", "fill_line[510]", "fill_line[511]"
]
reason = "descriptor bits that the fill rules ignore (Interface, Descriptors)"
