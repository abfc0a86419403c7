name,figure,value
rfi_canceller_a,bench_cycles_per_frame_pair,8192
rfi_canceller_a,bench_cycles_per_sample,2
rfi_canceller_a,bench_latency_cycles,9
rfi_canceller_a,bench_slots,3
rfi_canceller_a,cell_area_um2,1.0201e+06
rfi_canceller_a,core_area_um2,3.26468e+06
rfi_canceller_a,die_area_um2,3.29733e+06
rfi_canceller_a,excepted_endpoints,6218
rfi_canceller_a,exceptions,16
rfi_canceller_a,hold_slack_ns,-0.076543
rfi_canceller_a,latency_margin_cycles,0
rfi_canceller_a,latency_spread_cycles,0
rfi_canceller_a,max_delays_ns,8
rfi_canceller_a,period_ns,8.333
rfi_canceller_a,power_mw,65.8937
rfi_canceller_a,setup_slack_ns,-3.44515
rfi_canceller_a,synth_cells,76828
rfi_canceller_a,timed_endpoints,22535
rfi_canceller_a,wire_length_um,3.5288e+06
rfi_canceller_b,bench_cycles_per_frame_pair,8192
rfi_canceller_b,bench_cycles_per_sample,2
rfi_canceller_b,bench_latency_cycles,9
rfi_canceller_b,bench_slots,3
rfi_canceller_b,cell_area_um2,1.03666e+06
rfi_canceller_b,core_area_um2,2.97317e+06
rfi_canceller_b,die_area_um2,3.00389e+06
rfi_canceller_b,excepted_endpoints,6208
rfi_canceller_b,exceptions,16
rfi_canceller_b,hold_slack_ns,-0.22158
rfi_canceller_b,latency_margin_cycles,0
rfi_canceller_b,latency_spread_cycles,0
rfi_canceller_b,max_delays_ns,8
rfi_canceller_b,period_ns,8.333
rfi_canceller_b,power_mw,65.6779
rfi_canceller_b,setup_slack_ns,-0.72585
rfi_canceller_b,synth_cells,76828
rfi_canceller_b,timed_endpoints,22534
rfi_canceller_b,wire_length_um,3.48977e+06
