name,figure,value
bic_tile,bench_cycles,1721
bic_tile,bench_idle_from_ns,20.1
bic_tile,bench_idle_to_ns,2060.1
bic_tile,bench_workload_from_ns,642.3
bic_tile,bench_workload_to_ns,1164.5
bic_tile,cell_area_um2,4048.5
bic_tile,core_area_um2,5813.34
bic_tile,die_area_um2,5829.67
bic_tile,excepted_endpoints,0
bic_tile,exceptions,1
bic_tile,hold_slack_ns,0.004324
bic_tile,period_ns,0.68
bic_tile,power_mw,13.7698
bic_tile,setup_slack_ns,0.016873
bic_tile,synth_cells,24966
bic_tile,timed_endpoints,19960
bic_tile,wire_length_um,109794
bic_top,bench_cycles_per_pair,96
bic_top,bench_idle_from_ns,760.6
bic_top,bench_idle_to_ns,2800.6
bic_top,bench_pairs_buffered,8
bic_top,bench_pairs_in_flight,8
bic_top,bench_pass_latency_cycles,99
bic_top,bench_tap_read_clk_cycles,32
bic_top,bench_workload_from_ns,7216.8
bic_top,bench_workload_to_ns,7739.1
bic_top,cell_area_um2,19219.4
bic_top,core_area_um2,176751
bic_top,die_area_um2,176751
bic_top,excepted_endpoints,336
bic_top,exceptions,9
bic_top,hold_slack_ns,0.007611
bic_top,max_delays_ns,0.68
bic_top,multicycles,3
bic_top,period_ns,0.68
bic_top,power_mw,318.894
bic_top,setup_slack_ns,0.012063
bic_top,synth_cells,65334
bic_top,throughput_gbps,13.7255
bic_top,timed_endpoints,116164
bic_top,wire_length_um,1.70456e+06
