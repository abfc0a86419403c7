name,figure,value
rfi_canceller_a,bench_cycles_per_frame_pair,8192
rfi_canceller_a,bench_cycles_per_sample,2
rfi_canceller_a,bench_latency_cycles,9
rfi_canceller_a,bench_slots,3
rfi_canceller_a,cell_area_um2,1.21272e+06
rfi_canceller_a,core_area_um2,3.51974e+06
rfi_canceller_a,die_area_um2,3.55363e+06
rfi_canceller_a,excepted_endpoints,6528
rfi_canceller_a,exceptions,16
rfi_canceller_a,hold_slack_ns,-0.049447
rfi_canceller_a,latency_margin_cycles,0
rfi_canceller_a,latency_spread_cycles,0
rfi_canceller_a,max_delays_ns,8
rfi_canceller_a,period_ns,8.333
rfi_canceller_a,power_mw,77.2349
rfi_canceller_a,setup_slack_ns,-1.26589
rfi_canceller_a,synth_cells,92922
rfi_canceller_a,timed_endpoints,25640
rfi_canceller_a,wire_length_um,4.27018e+06
rfi_canceller_b,bench_cycles_per_frame_pair,8192
rfi_canceller_b,bench_cycles_per_sample,2
rfi_canceller_b,bench_latency_cycles,9
rfi_canceller_b,bench_slots,3
rfi_canceller_b,cell_area_um2,1.19654e+06
rfi_canceller_b,core_area_um2,3.20525e+06
rfi_canceller_b,die_area_um2,3.23714e+06
rfi_canceller_b,excepted_endpoints,6542
rfi_canceller_b,exceptions,16
rfi_canceller_b,hold_slack_ns,-0.155921
rfi_canceller_b,latency_margin_cycles,0
rfi_canceller_b,latency_spread_cycles,0
rfi_canceller_b,max_delays_ns,8
rfi_canceller_b,period_ns,8.333
rfi_canceller_b,power_mw,77.2532
rfi_canceller_b,setup_slack_ns,-1.89021
rfi_canceller_b,synth_cells,92922
rfi_canceller_b,timed_endpoints,25647
rfi_canceller_b,wire_length_um,4.35702e+06
