# Concarneau-LTM sign-off configuration, wide-memory derivative
include = "signoff/ltm_wide.limits.toml"
design = "design_wide.json"

# The derivative's layout, built from rtl/ with the block means and variances
# in one 256x256 SRAM and its own floorplan.
[vars]
layout = "build/ltm_wide"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The derivative keeps release 1.3's abstract: the same outline, pins and
# supply straps, so the chip's top level places it where ltm was.
[frozen]
start = "signoff/ltm_release_1_3.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port takes word addresses only, and no register has a field in data bits 31 to 29"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.stage2", "u_cfg_rst.stage1", "u_cfg_rst.stage2", "u_cdc.u_core_rst_cfg.stage1", "u_cdc.u_core_rst_cfg.stage2", "u_cdc.u_cfg_rst_core.stage1", "u_cdc.u_cfg_rst_core.stage2"]
reason = "asynchronous reset pins, each asserted at once and released through a two-flop reset synchronizer in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.update_req", "u_cdc.status_ack"]
to = ["u_cdc.u_update_req_sync.stage1", "u_cdc.u_status_ack_sync.stage1"]
reason = "four-phase handshake levels of the settings copy and the status snapshot, from cfg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.update_ack", "u_cdc.status_req"]
to = ["u_cdc.u_update_ack_sync.stage1", "u_cdc.u_status_req_sync.stage1"]
reason = "four-phase handshake levels of the settings copy and the status snapshot, from clk into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.enable", "u_regs.freeze", "u_regs.width", "u_regs.height", "u_regs.block_w", "u_regs.block_h", "u_regs.passes_m1", "u_regs.smooth", "u_regs.temporal", "u_regs.margin", "u_regs.g_tone*", "u_regs.g_strength*"]
to = ["u_cdc.settings"]
gated_by = ["u_cdc.u_copy_gate.u_icg", "u_core_rst.stage2"]
reason = "settings are held from the UPDATE write until the acknowledge returns, because settings writes are discarded while UPDATE reads 1 and the configuration reset clears them two cycles after the request drops; the copy register loads through a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_core"]
to = ["u_cdc.snapshot_cfg"]
gated_by = ["u_cdc.u_status_gate.u_icg", "u_cfg_rst.stage2"]
reason = "the status snapshot is loaded before its request rises and held until the acknowledge returns; the configuration copy loads through a clock gate enabled from the synchronized request"

# power on the workload at most release 1.4's at 1.125 GHz, and placed cells
[[goal]]
figure = "power_mw"
max = 22.93

[[goal]]
figure = "placed_cells"
max = 43000
