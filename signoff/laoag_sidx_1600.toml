# The 1.6 GHz grade: function version 3 (ECO 2 of release 1.5) with the fixes in eco/fix, laid out whole at
# 625 ps with a field of spare cells
include = ["signoff/laoag_sidx_1600.limits.toml", "signoff/power_sources.toml"]
design = "eco/fix/design_1600.json"

[files]
synth = "build/g1600/synth/laoag_sidx.v"
def = "build/g1600/layout/final.def"
gds = "build/g1600/layout/final.gds"

# SRAM macros: the kit's views, our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["build/g1600/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/g1600/src/tb/models/fakeram7_256x32.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/laoag_sidx_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laoag_sidx_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) that the scan stitching puts where a chain passes between the APB and core clock trees, either way; clocked by the launching flop's clock and transparent while it is low, so the next chain flop captures the launching flop's value a half cycle later"

[[allow]]
what = "unread_input"
names = [
  "lkp_desc[158]", "lkp_desc[159]", "lkp_desc[160]", "lkp_desc[161]", "lkp_desc[162]", "lkp_desc[163]", "lkp_desc[164]", "lkp_desc[165]",
  "lkp_desc[166]", "lkp_desc[167]", "lkp_desc[168]", "lkp_desc[169]", "lkp_desc[170]", "lkp_desc[171]", "lkp_desc[172]", "lkp_desc[173]",
  "lkp_desc[174]", "lkp_desc[175]", "lkp_desc[176]", "lkp_desc[177]", "lkp_desc[178]", "lkp_desc[179]", "lkp_desc[180]", "lkp_desc[181]",
  "lkp_desc[182]", "lkp_desc[183]", "lkp_desc[184]", "lkp_desc[185]", "lkp_desc[186]", "lkp_desc[187]", "lkp_desc[188]", "lkp_desc[189]",
  "lkp_desc[190]", "lkp_desc[191]", "lkp_desc[350]", "lkp_desc[351]", "lkp_desc[352]", "lkp_desc[353]", "lkp_desc[354]", "lkp_desc[355]",
  "lkp_desc[356]", "lkp_desc[357]", "lkp_desc[358]", "lkp_desc[359]", "lkp_desc[360]", "lkp_desc[361]", "lkp_desc[362]", "lkp_desc[363]",
  "lkp_desc[364]", "lkp_desc[365]", "lkp_desc[366]", "lkp_desc[367]", "lkp_desc[368]", "lkp_desc[369]", "lkp_desc[370]", "lkp_desc[371]",
  "lkp_desc[372]", "lkp_desc[373]", "lkp_desc[374]", "lkp_desc[375]", "lkp_desc[376]", "lkp_desc[377]", "lkp_desc[378]", "lkp_desc[379]",
  "lkp_desc[380]", "lkp_desc[381]", "lkp_desc[382]", "lkp_desc[383]", "lkp_desc[542]", "lkp_desc[543]", "lkp_desc[544]", "lkp_desc[545]",
  "lkp_desc[546]", "lkp_desc[547]", "lkp_desc[548]", "lkp_desc[549]", "lkp_desc[550]", "lkp_desc[551]", "lkp_desc[552]", "lkp_desc[553]",
  "lkp_desc[554]", "lkp_desc[555]", "lkp_desc[556]", "lkp_desc[557]", "lkp_desc[558]", "lkp_desc[559]", "lkp_desc[560]", "lkp_desc[561]",
  "lkp_desc[562]", "lkp_desc[563]", "lkp_desc[564]", "lkp_desc[565]", "lkp_desc[566]", "lkp_desc[567]", "lkp_desc[568]", "lkp_desc[569]",
  "lkp_desc[570]", "lkp_desc[571]", "lkp_desc[572]", "lkp_desc[573]", "lkp_desc[574]", "lkp_desc[575]", "lkp_desc[734]", "lkp_desc[735]",
  "lkp_desc[736]", "lkp_desc[737]", "lkp_desc[738]", "lkp_desc[739]", "lkp_desc[740]", "lkp_desc[741]", "lkp_desc[742]", "lkp_desc[743]",
  "lkp_desc[744]", "lkp_desc[745]", "lkp_desc[746]", "lkp_desc[747]", "lkp_desc[748]", "lkp_desc[749]", "lkp_desc[750]", "lkp_desc[751]",
  "lkp_desc[752]", "lkp_desc[753]", "lkp_desc[754]", "lkp_desc[755]", "lkp_desc[756]", "lkp_desc[757]", "lkp_desc[758]", "lkp_desc[759]",
  "lkp_desc[760]", "lkp_desc[761]", "lkp_desc[762]", "lkp_desc[763]", "lkp_desc[764]", "lkp_desc[765]", "lkp_desc[766]", "lkp_desc[767]",
]
reason = "bits [191:158] of each lane's descriptor are reserved and ignored (design specification, Function, Descriptor in)"

# APB and core handshake (design specification, Clocking)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.hs_req", "u_core_regs.hs_ack"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer (sidx_sync) into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.table_data", "u_apb.hs_seg", "u_apb.hs_adj", "u_apb.hs_index", "u_apb.hs_op", "u_apb.hs_addr",
  "u_apb.global_base", "u_apb.global_index", "u_apb.global_size",
  "u_apb.local_base", "u_apb.local_index", "u_apb.local_size"]
to = ["u_core_regs.tbl_wdata", "u_core_regs.tbl_seg", "u_core_regs.tbl_adj", "u_core_regs.tbl_index",
  "u_core_regs.tbl_write", "u_core_regs.command_op", "u_core_regs.command_addr",
  "u_core_regs.global_range", "u_core_regs.local_range"]
reason = "command, table word and range shadow registers, held in the APB domain from before the request rises until the acknowledge is seen; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.hs_rdata"]
to = ["u_apb.table_read", "u_apb.apb_prdata"]
reason = "read data, held in the core from before the acknowledge rises until the request falls; the APB side loads it only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into every domain that uses it"

# Ports that the specification's budgets leave out: clocks, resets and scan in func; every port in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Committed hand-off views of the 1.6 GHz grade, held equal to the ones written from its layout
[[rebuilt]]
committed = "views/laoag_sidx_1600.lef"
built = "build/g1600/views/laoag_sidx.lef"

[[rebuilt]]
committed = "views/laoag_sidx_1600_pins.csv"
built = "build/g1600/views/laoag_sidx_pins.csv"
