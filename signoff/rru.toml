include = "signoff/rru.limits.toml"
design = "designs/rru.json"
# The timing audit at SS took about 49 minutes of its 60 alone on route-6's
# layout and ran out of time beside other runs on route-7's: every tool's
# time-out is doubled.
patience = 2

[files]
synth = "build/rru/1_synth.v"
odb = "build/rru/6_final.odb"
gds = "build/rru/6_final.gds"

[[mode]]
name = "func"
sdc = ["designs/rru/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["designs/rru/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken through a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_front.cross_req", "u_regs.core_ack"]
reason = "register-port request and acknowledge of the four-phase handshake between reg_clk and core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.cross_we", "u_regs.u_front.cross_addr"]
to = ["u_regs.access_we", "u_regs.access_addr"]
reason = "held by the register front from before its request rises until the synchronized acknowledge returns, and captured in core_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.u_front.reg_rdata"]
reason = "held in core_clk while the acknowledge is high, and captured in reg_clk only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[power]
mode = "func"
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "no register of the map takes write data; a write to DROP_POP acts on its address alone and other writes are ignored"

[[allow]]
what = "unread_input"
names = ["tc_rsp[62]", "tc_rsp[63]", "tc_rsp[64]", "tc_rsp[65]", "tc_rsp[66]", "tc_rsp[67]", "tc_rsp[68]", "tc_rsp[69]", "tc_rsp[70]", "tc_rsp[71]", "tc_rsp[72]", "tc_rsp[73]", "tc_rsp[74]", "tc_rsp[75]", "tc_rsp[76]", "tc_rsp[77]", "tc_rsp[78]", "tc_rsp[79]", "tc_rsp[80]", "tc_rsp[81]", "tc_rsp[82]", "tc_rsp[83]", "tc_rsp[84]", "tc_rsp[85]", "tc_rsp[86]", "tc_rsp[87]", "tc_rsp[88]", "tc_rsp[89]", "tc_rsp[90]", "tc_rsp[91]", "tc_rsp[92]", "tc_rsp[93]", "tc_rsp[94]", "tc_rsp[95]", "tc_rsp[96]", "tc_rsp[97]", "tc_rsp[98]", "tc_rsp[99]", "tc_rsp[100]", "tc_rsp[101]", "tc_rsp[102]", "tc_rsp[103]", "tc_rsp[104]", "tc_rsp[105]", "tc_rsp[106]", "tc_rsp[107]", "tc_rsp[108]", "tc_rsp[109]", "tc_rsp[110]", "tc_rsp[111]", "tc_rsp[112]", "tc_rsp[113]", "tc_rsp[114]", "tc_rsp[115]", "tc_rsp[116]", "tc_rsp[117]", "tc_rsp[118]", "tc_rsp[119]", "tc_rsp[120]", "tc_rsp[121]", "tc_rsp[122]", "tc_rsp[123]", "tc_rsp[124]", "tc_rsp[125]", "tc_rsp[126]", "tc_rsp[127]"]
reason = "bits 127:62 of a lookup result are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["pr_rsp[13]", "pr_rsp[14]", "pr_rsp[15]", "pr_rsp[16]", "pr_rsp[17]", "pr_rsp[18]", "pr_rsp[19]", "pr_rsp[20]", "pr_rsp[21]", "pr_rsp[22]", "pr_rsp[23]", "pr_rsp[24]", "pr_rsp[25]", "pr_rsp[26]", "pr_rsp[27]", "pr_rsp[28]", "pr_rsp[29]", "pr_rsp[30]", "pr_rsp[31]"]
reason = "bits 31:13 of a group response are ignored by the interface"

[[allow]]
what = "constant_output"
names = ["tc_req[89]", "tc_req[90]", "tc_req[91]", "tc_req[92]", "tc_req[93]", "tc_req[94]", "tc_req[95]"]
reason = "zero fields of the lookup request"

[[allow]]
what = "constant_output"
names = ["pr_req[60]", "pr_req[61]", "pr_req[63]"]
reason = "page request beat: group index bit 8 is zero, bit 61 is the write access flag and bit 63 is zero in both beats"

[[allow]]
what = "constant_output"
names = ["rw_cmd[28]", "rw_cmd[29]", "rw_cmd[30]", "rw_cmd[31]"]
reason = "rw_cmd bits 31:28 are zero in every command"
