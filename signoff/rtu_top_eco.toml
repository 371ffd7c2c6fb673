include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top.bumps.toml"]
# The matcher ECO: the patched RTL and bench, copied with the patches of eco/matcher applied (make eco-source).
design = "build/eco_src/designs/rtu_top.json"
# The top holds about 160,000 cells beside its eight slices, so every tool gets three times its time-out.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/rtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "rtu_slice"
lef = "build/rtu_slice/views/rtu_slice.lef"
gds = "build/rtu_slice/final.gds"
lib = { slow = "build/rtu_slice/views/rtu_slice_SS.lib", typical = "build/rtu_slice/views/rtu_slice_TT.lib", fast = "build/rtu_slice/views/rtu_slice_FF.lib" }

# The scan chains are stitched after placement. The RTL ties the scan outputs low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# RESETS
# Each reset pin enters its own two-flop reset synchronizer and nothing else. The synchronized core
# reset reaches the top's units and the slices' pins through stage registers, and the slices
# synchronize it again themselves.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset pin into the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset_sync.first_stage", "u_mgmt_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous reset pin into the management reset synchronizer"

# REGISTER BRIDGE
# Request, tag, ready, acknowledge and acknowledge tag cross through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.acknowledge", "u_cfg_bridge.acknowledge_tag", "u_cfg_bridge.core_ready", "u_cfg_bridge.request", "u_cfg_bridge.request_tag"]
modes = ["func"]
reason = "four-phase request and acknowledge handshake of the register bridge"

# Address, write data and direction are held from the request until the acknowledge, and read data
# from the acknowledge until the next request, so each side samples them only once the handshake says so.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_addr", "u_cfg_bridge.held_wdata", "u_cfg_bridge.held_we", "u_cfg_bridge.core_rdata"]
modes = ["func"]
reason = "held data of the register bridge, sampled behind the synchronized request or acknowledge"

# SCAN
# Functional mode holds scan_en at 0, so the scan inputs that pass to the slices' chains reach no register.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan inputs to the slices' chains, unused while scan_en is 0"

# UNUSED FIELDS
# Register addresses are word addresses in bytes, so the two lowest bits are not decoded.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words; the byte offset is not decoded"

# Bits 95:65 of each host request are reserved and ignored.
[[allow]]
what = "unread_input"
names = [
  "host_req_data[65]", "host_req_data[66]", "host_req_data[67]", "host_req_data[68]", "host_req_data[69]", "host_req_data[70]", "host_req_data[71]", "host_req_data[72]",
  "host_req_data[73]", "host_req_data[74]", "host_req_data[75]", "host_req_data[76]", "host_req_data[77]", "host_req_data[78]", "host_req_data[79]", "host_req_data[80]",
  "host_req_data[81]", "host_req_data[82]", "host_req_data[83]", "host_req_data[84]", "host_req_data[85]", "host_req_data[86]", "host_req_data[87]", "host_req_data[88]",
  "host_req_data[89]", "host_req_data[90]", "host_req_data[91]", "host_req_data[92]", "host_req_data[93]", "host_req_data[94]", "host_req_data[95]", "host_req_data[161]",
  "host_req_data[162]", "host_req_data[163]", "host_req_data[164]", "host_req_data[165]", "host_req_data[166]", "host_req_data[167]", "host_req_data[168]", "host_req_data[169]",
  "host_req_data[170]", "host_req_data[171]", "host_req_data[172]", "host_req_data[173]", "host_req_data[174]", "host_req_data[175]", "host_req_data[176]", "host_req_data[177]",
  "host_req_data[178]", "host_req_data[179]", "host_req_data[180]", "host_req_data[181]", "host_req_data[182]", "host_req_data[183]", "host_req_data[184]", "host_req_data[185]",
  "host_req_data[186]", "host_req_data[187]", "host_req_data[188]", "host_req_data[189]", "host_req_data[190]", "host_req_data[191]", "host_req_data[257]", "host_req_data[258]",
  "host_req_data[259]", "host_req_data[260]", "host_req_data[261]", "host_req_data[262]", "host_req_data[263]", "host_req_data[264]", "host_req_data[265]", "host_req_data[266]",
  "host_req_data[267]", "host_req_data[268]", "host_req_data[269]", "host_req_data[270]", "host_req_data[271]", "host_req_data[272]", "host_req_data[273]", "host_req_data[274]",
  "host_req_data[275]", "host_req_data[276]", "host_req_data[277]", "host_req_data[278]", "host_req_data[279]", "host_req_data[280]", "host_req_data[281]", "host_req_data[282]",
  "host_req_data[283]", "host_req_data[284]", "host_req_data[285]", "host_req_data[286]", "host_req_data[287]", "host_req_data[353]", "host_req_data[354]", "host_req_data[355]",
  "host_req_data[356]", "host_req_data[357]", "host_req_data[358]", "host_req_data[359]", "host_req_data[360]", "host_req_data[361]", "host_req_data[362]", "host_req_data[363]",
  "host_req_data[364]", "host_req_data[365]", "host_req_data[366]", "host_req_data[367]", "host_req_data[368]", "host_req_data[369]", "host_req_data[370]", "host_req_data[371]",
  "host_req_data[372]", "host_req_data[373]", "host_req_data[374]", "host_req_data[375]", "host_req_data[376]", "host_req_data[377]", "host_req_data[378]", "host_req_data[379]",
  "host_req_data[380]", "host_req_data[381]", "host_req_data[382]", "host_req_data[383]", "host_req_data[449]", "host_req_data[450]", "host_req_data[451]", "host_req_data[452]",
  "host_req_data[453]", "host_req_data[454]", "host_req_data[455]", "host_req_data[456]", "host_req_data[457]", "host_req_data[458]", "host_req_data[459]", "host_req_data[460]",
  "host_req_data[461]", "host_req_data[462]", "host_req_data[463]", "host_req_data[464]", "host_req_data[465]", "host_req_data[466]", "host_req_data[467]", "host_req_data[468]",
  "host_req_data[469]", "host_req_data[470]", "host_req_data[471]", "host_req_data[472]", "host_req_data[473]", "host_req_data[474]", "host_req_data[475]", "host_req_data[476]",
  "host_req_data[477]", "host_req_data[478]", "host_req_data[479]", "host_req_data[545]", "host_req_data[546]", "host_req_data[547]", "host_req_data[548]", "host_req_data[549]",
  "host_req_data[550]", "host_req_data[551]", "host_req_data[552]", "host_req_data[553]", "host_req_data[554]", "host_req_data[555]", "host_req_data[556]", "host_req_data[557]",
  "host_req_data[558]", "host_req_data[559]", "host_req_data[560]", "host_req_data[561]", "host_req_data[562]", "host_req_data[563]", "host_req_data[564]", "host_req_data[565]",
  "host_req_data[566]", "host_req_data[567]", "host_req_data[568]", "host_req_data[569]", "host_req_data[570]", "host_req_data[571]", "host_req_data[572]", "host_req_data[573]",
  "host_req_data[574]", "host_req_data[575]", "host_req_data[641]", "host_req_data[642]", "host_req_data[643]", "host_req_data[644]", "host_req_data[645]", "host_req_data[646]",
  "host_req_data[647]", "host_req_data[648]", "host_req_data[649]", "host_req_data[650]", "host_req_data[651]", "host_req_data[652]", "host_req_data[653]", "host_req_data[654]",
  "host_req_data[655]", "host_req_data[656]", "host_req_data[657]", "host_req_data[658]", "host_req_data[659]", "host_req_data[660]", "host_req_data[661]", "host_req_data[662]",
  "host_req_data[663]", "host_req_data[664]", "host_req_data[665]", "host_req_data[666]", "host_req_data[667]", "host_req_data[668]", "host_req_data[669]", "host_req_data[670]",
  "host_req_data[671]", "host_req_data[737]", "host_req_data[738]", "host_req_data[739]", "host_req_data[740]", "host_req_data[741]", "host_req_data[742]", "host_req_data[743]",
  "host_req_data[744]", "host_req_data[745]", "host_req_data[746]", "host_req_data[747]", "host_req_data[748]", "host_req_data[749]", "host_req_data[750]", "host_req_data[751]",
  "host_req_data[752]", "host_req_data[753]", "host_req_data[754]", "host_req_data[755]", "host_req_data[756]", "host_req_data[757]", "host_req_data[758]", "host_req_data[759]",
  "host_req_data[760]", "host_req_data[761]", "host_req_data[762]", "host_req_data[763]", "host_req_data[764]", "host_req_data[765]", "host_req_data[766]", "host_req_data[767]",
]
reason = "reserved bits of the host request format"

# A completion is routed and counted by its slice, range group and parity (tag bits 19:12); the host tag
# and the status are not used by the unit.
[[allow]]
what = "unread_input"
names = [
  "chan_cpl_data[0]", "chan_cpl_data[1]", "chan_cpl_data[2]", "chan_cpl_data[3]", "chan_cpl_data[4]", "chan_cpl_data[5]", "chan_cpl_data[6]", "chan_cpl_data[7]",
  "chan_cpl_data[8]", "chan_cpl_data[9]", "chan_cpl_data[10]", "chan_cpl_data[11]", "chan_cpl_data[20]", "chan_cpl_data[21]", "chan_cpl_data[22]", "chan_cpl_data[23]",
  "chan_cpl_data[24]", "chan_cpl_data[25]", "chan_cpl_data[26]", "chan_cpl_data[27]", "chan_cpl_data[28]", "chan_cpl_data[29]", "chan_cpl_data[30]", "chan_cpl_data[31]",
  "chan_cpl_data[32]", "chan_cpl_data[33]", "chan_cpl_data[34]", "chan_cpl_data[35]", "chan_cpl_data[44]", "chan_cpl_data[45]", "chan_cpl_data[46]", "chan_cpl_data[47]",
  "chan_cpl_data[48]", "chan_cpl_data[49]", "chan_cpl_data[50]", "chan_cpl_data[51]", "chan_cpl_data[52]", "chan_cpl_data[53]", "chan_cpl_data[54]", "chan_cpl_data[55]",
  "chan_cpl_data[56]", "chan_cpl_data[57]", "chan_cpl_data[58]", "chan_cpl_data[59]", "chan_cpl_data[68]", "chan_cpl_data[69]", "chan_cpl_data[70]", "chan_cpl_data[71]",
  "chan_cpl_data[72]", "chan_cpl_data[73]", "chan_cpl_data[74]", "chan_cpl_data[75]", "chan_cpl_data[76]", "chan_cpl_data[77]", "chan_cpl_data[78]", "chan_cpl_data[79]",
  "chan_cpl_data[80]", "chan_cpl_data[81]", "chan_cpl_data[82]", "chan_cpl_data[83]", "chan_cpl_data[92]", "chan_cpl_data[93]", "chan_cpl_data[94]", "chan_cpl_data[95]",
  "chan_cpl_data[96]", "chan_cpl_data[97]", "chan_cpl_data[98]", "chan_cpl_data[99]", "chan_cpl_data[100]", "chan_cpl_data[101]", "chan_cpl_data[102]", "chan_cpl_data[103]",
  "chan_cpl_data[104]", "chan_cpl_data[105]", "chan_cpl_data[106]", "chan_cpl_data[107]", "chan_cpl_data[116]", "chan_cpl_data[117]", "chan_cpl_data[118]", "chan_cpl_data[119]",
  "chan_cpl_data[120]", "chan_cpl_data[121]", "chan_cpl_data[122]", "chan_cpl_data[123]", "chan_cpl_data[124]", "chan_cpl_data[125]", "chan_cpl_data[126]", "chan_cpl_data[127]",
  "chan_cpl_data[128]", "chan_cpl_data[129]", "chan_cpl_data[130]", "chan_cpl_data[131]", "chan_cpl_data[140]", "chan_cpl_data[141]", "chan_cpl_data[142]", "chan_cpl_data[143]",
  "chan_cpl_data[144]", "chan_cpl_data[145]", "chan_cpl_data[146]", "chan_cpl_data[147]", "chan_cpl_data[148]", "chan_cpl_data[149]", "chan_cpl_data[150]", "chan_cpl_data[151]",
  "chan_cpl_data[152]", "chan_cpl_data[153]", "chan_cpl_data[154]", "chan_cpl_data[155]", "chan_cpl_data[164]", "chan_cpl_data[165]", "chan_cpl_data[166]", "chan_cpl_data[167]",
  "chan_cpl_data[168]", "chan_cpl_data[169]", "chan_cpl_data[170]", "chan_cpl_data[171]", "chan_cpl_data[172]", "chan_cpl_data[173]", "chan_cpl_data[174]", "chan_cpl_data[175]",
  "chan_cpl_data[176]", "chan_cpl_data[177]", "chan_cpl_data[178]", "chan_cpl_data[179]", "chan_cpl_data[188]", "chan_cpl_data[189]", "chan_cpl_data[190]", "chan_cpl_data[191]",
]
reason = "host tag and status of a completion are not used by the unit"

# Bits 87:81 of each channel request are zero by the format.
[[allow]]
what = "constant_output"
names = [
  "chan_req_data[81]", "chan_req_data[82]", "chan_req_data[83]", "chan_req_data[84]", "chan_req_data[85]", "chan_req_data[86]", "chan_req_data[87]", "chan_req_data[169]",
  "chan_req_data[170]", "chan_req_data[171]", "chan_req_data[172]", "chan_req_data[173]", "chan_req_data[174]", "chan_req_data[175]", "chan_req_data[257]", "chan_req_data[258]",
  "chan_req_data[259]", "chan_req_data[260]", "chan_req_data[261]", "chan_req_data[262]", "chan_req_data[263]", "chan_req_data[345]", "chan_req_data[346]", "chan_req_data[347]",
  "chan_req_data[348]", "chan_req_data[349]", "chan_req_data[350]", "chan_req_data[351]", "chan_req_data[433]", "chan_req_data[434]", "chan_req_data[435]", "chan_req_data[436]",
  "chan_req_data[437]", "chan_req_data[438]", "chan_req_data[439]", "chan_req_data[521]", "chan_req_data[522]", "chan_req_data[523]", "chan_req_data[524]", "chan_req_data[525]",
  "chan_req_data[526]", "chan_req_data[527]", "chan_req_data[609]", "chan_req_data[610]", "chan_req_data[611]", "chan_req_data[612]", "chan_req_data[613]", "chan_req_data[614]",
  "chan_req_data[615]", "chan_req_data[697]", "chan_req_data[698]", "chan_req_data[699]", "chan_req_data[700]", "chan_req_data[701]", "chan_req_data[702]", "chan_req_data[703]",
]
reason = "zero bits of the channel request format"

[files]
synth = "build/rtu_top_eco/synth.v"
def = "build/rtu_top_eco/final.def"
gds = "build/rtu_top_eco/final.gds"

[frozen]
start = "build/rtu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO changes the crossbar matcher's logic and places, and the gates of paths that it slowed, inside the routed top, so chip integration keeps its ports, pin shapes and outline"

# Drivers and loads at every port, and the scan ports' budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
