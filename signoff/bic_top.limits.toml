# Top level of the beat-interference canceller: center strip with sixteen lane tiles.
kind = "block"
kit = "asap7"

# Ceiling: twice the 35,000-cell estimate of the top's own logic
cells = 70000

[limits]
# 2.5% per rail in total, of which the top takes 2.2% and each tile 0.3%
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks: clk 1.47 GHz at SS, APB clock 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Streaming ports: the equalizer abuts the input, the demapper sits across the spine
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.340]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# One symbol pair per 96 cycles sustained, from the bench's sustained workload
[[goal]]
figure = "bench_cycles_per_pair"
max = 96

# 13.7 Gb/s raw: 896 decided bits per pair
[[goal]]
figure = "throughput_gbps"
value = "896.0 / (bench_cycles_per_pair * period_clk_ns)"
min = 13.7

# Pass latency, decision read to decision write, without contention
[[goal]]
figure = "bench_pass_latency_cycles"
max = 112

# Outline fixed at RTL freeze: 530.9 x 332.9 um, two rows of eight tiles around the strip, 1.59:1
[[goal]]
figure = "die_area_um2"
max = 176800
