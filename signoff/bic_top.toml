include = ["signoff/bic_top.limits.toml", "signoff/bic_top_power.toml"]
design = "designs/bic_top.json"
patience = 3

[files]
synth = "build/bic_top/synth/synth.v"
def = "build/bic_top/final/final.def"
gds = "build/bic_top/gds/bic_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bic_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "bic_tile"
lef = "build/bic_tile/abstract/bic_tile.lef"
gds = "build/bic_tile/gds/bic_tile.gds"
lib = { slow = "build/bic_tile/abstract/bic_tile_slow.lib", typical = "build/bic_tile/abstract/bic_tile_typical.lib", fast = "build/bic_tile/abstract/bic_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan ports run at 100 MHz only; their budget leaves the shift clock most of its period
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Shift mode keeps the functional budgets of the streaming and APB ports
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Activity for power: the workload run, or the idle run for the idle power ratio (make signoff passes
# -D workload=test=idle to a second power run). The workload normally runs pclk at 2.04 ns to load its taps
# sooner; for power it runs at the 10 ns that the functional mode signs off.
[vars]
workload = "test=workload +pclk_ns=10"
power_from = "workload_from_ns"
power_to = "workload_to_ns"

# Power over the bench's steady stretch, which its run prints; the idle run of make signoff names its own
[power]
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"

# Memory power for the static drop (integration notes, Power): 3 mW for each 64x256 SRAM and
# 2 mW for each 64x64 register file
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# APB bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the widest register is a 24-bit tap word, and unused bits read as zero (interface, register map)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and write data above the 24-bit tap word is ignored (interface, register map)"

# Clock-domain crossings (doc/specification.rst, APB crossing and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_clk_side.acknowledge", "u_apb.u_clk_side.cfg_ready", "u_apb.u_clk_side.clk_up", "u_apb.u_pclk_side.request"]
reason = "the handshake's request and acknowledge, the clk side's out-of-reset flag and its configuration-received flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_ctrl.u_pclk_rst.first_stage", "u_reset_ctrl.u_pclk_rst.sync_rst_n", "u_reset_ctrl.u_pclk_rst_in_clk.first_stage"]
reason = "presetn asserts both domains' synchronizers at once and each releases on its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_clk_rst.first_stage", "u_reset_ctrl.u_clk_rst.sync_rst_n", "u_reset_ctrl.u_clk_rst_in_pclk.first_stage"]
reason = "rst_n asserts both domains' synchronizers at once and each releases on its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_pclk_side.command_write", "u_apb.u_pclk_side.command_tap", "u_apb.u_pclk_side.command_index", "u_apb.u_pclk_side.command_data", "u_apb.u_pclk_side.command_config"]
to = ["u_apb.u_clk_side.command_write_q", "u_apb.u_clk_side.command_tap_q", "u_apb.u_clk_side.command_index_q", "u_apb.u_clk_side.command_data_q", "u_apb.u_clk_side.command_config_q"]
reason = "command fields held from a pclk cycle before the request rises until the acknowledge returns, and taken in clk by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_clk_side.response_data", "u_apb.u_clk_side.response_error"]
to = ["u_apb.u_pclk_side.prdata_q", "u_apb.u_pclk_side.pslverr_q"]
reason = "response held from a clk cycle before the acknowledge rises until the next command, and taken in pclk by the synchronized acknowledge"
