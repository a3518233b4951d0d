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
# -D workload=test=idle to a second power run)
[vars]
workload = "test=workload"

[power]
workload = "$workload"
