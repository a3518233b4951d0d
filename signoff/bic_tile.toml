include = "signoff/bic_tile.limits.toml"
design = "designs/bic_tile.json"

[files]
synth = "build/bic_tile/synth/synth.v"
def = "build/bic_tile/final/final.def"
gds = "build/bic_tile/gds/bic_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/bic_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bic_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Every tile port meets a strip register a few tens of um away; the budget split is derived in the run
# record of the tile's first layout
[[timing.port]]
name = "*"
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.24]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["xf_out_l[11]", "xf_out_r[11]"]
reason = "the squarer clamps q to 0..2047, so the top bit of the 12-bit real sample to the forward network is always 0"

[[coverage.exclude]]
module = "bic_twiddle_rom"
text = ["6'd19: cosine", "6'd23: cosine", "6'd29: cosine", "6'd31: cosine", "6'd38: cosine", "6'd43: cosine", "6'd47: cosine", "6'd51: cosine", "6'd58: cosine", "6'd59: cosine", "6'd61: cosine", "6'd19: sine", "6'd23: sine", "6'd29: sine", "6'd31: sine", "6'd38: sine", "6'd43: sine", "6'd47: sine", "6'd51: sine", "6'd58: sine", "6'd59: sine", "6'd61: sine"]
reason = "the angle is n2 * k1 for column and lane 0 to 15, whose low six bits never take these eleven values"

# Each clock gate opening only in its stage's cycles or in the local reset, seen through a monitor bound to
# the gate cell, which a main bench may not do. The top-level bench, which tests every tile copy where it
# stands, has another top and cannot be an extra bench here, so it counts for the top alone.
[[extra_bench]]
top = "bic_tile_tb"
files = ["tb/bic_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Power over the steady stretch of the top's workload as the busiest tile copy sees it; the idle run of make
# signoff names its own
[vars]
workload = "test=workload"
power_from = "workload_from_ns"
power_to = "workload_to_ns"

[power]
workload = "$workload"
from_ns = "$power_from"
to_ns = "$power_to"
