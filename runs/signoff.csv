name,figure,value
rfi_canceller_a,bench_cycles_per_frame_pair,8192
rfi_canceller_a,bench_cycles_per_sample,2
rfi_canceller_a,bench_five_carriers_own_db_min,39.69
rfi_canceller_a,bench_five_carriers_own_margin_db_min,2.88
rfi_canceller_a,bench_five_carriers_raise_margin_db_min,0.3
rfi_canceller_a,bench_held_slot_own_db_min,35.99
rfi_canceller_a,bench_held_slot_own_margin_db_min,1.05
rfi_canceller_a,bench_held_slot_raise_margin_db_min,0.32
rfi_canceller_a,bench_latency_cycles,9
rfi_canceller_a,bench_log_floor_weak_db,45.82
rfi_canceller_a,bench_lone_slot_own_db_min,41.97
rfi_canceller_a,bench_lone_slot_own_margin_db_min,2.97
rfi_canceller_a,bench_lone_slot_raise_margin_db_min,0.1
rfi_canceller_a,bench_slots,3
rfi_canceller_a,bench_term_age_max,3
rfi_canceller_a,cell_area_um2,1.23695e+06
rfi_canceller_a,core_area_um2,3.53495e+06
rfi_canceller_a,die_area_um2,3.5689e+06
rfi_canceller_a,die_aspect_ratio,2.4856
rfi_canceller_a,excepted_endpoints,7148
rfi_canceller_a,exceptions,16
rfi_canceller_a,hold_slack_ns,0.081409
rfi_canceller_a,latency_margin_cycles,0
rfi_canceller_a,latency_spread_cycles,0
rfi_canceller_a,max_delays_ns,8
rfi_canceller_a,period_ns,8.333
rfi_canceller_a,power_mw,80.0747
rfi_canceller_a,setup_slack_ns,0.004897
rfi_canceller_a,synth_cells,91743
rfi_canceller_a,timed_endpoints,28072
rfi_canceller_a,wire_length_um,4.49065e+06
rfi_canceller_a_r11,bench_cycles_per_frame_pair,8192
rfi_canceller_a_r11,bench_cycles_per_sample,2
rfi_canceller_a_r11,bench_five_carriers_own_db_min,39.69
rfi_canceller_a_r11,bench_five_carriers_own_margin_db_min,2.88
rfi_canceller_a_r11,bench_five_carriers_raise_margin_db_min,0.3
rfi_canceller_a_r11,bench_held_slot_own_db_min,35.99
rfi_canceller_a_r11,bench_held_slot_own_margin_db_min,1.05
rfi_canceller_a_r11,bench_held_slot_raise_margin_db_min,0.32
rfi_canceller_a_r11,bench_latency_cycles,9
rfi_canceller_a_r11,bench_lone_slot_own_db_min,41.97
rfi_canceller_a_r11,bench_lone_slot_own_margin_db_min,2.97
rfi_canceller_a_r11,bench_lone_slot_raise_margin_db_min,0.1
rfi_canceller_a_r11,bench_slots,3
rfi_canceller_a_r11,bench_term_age_max,3
rfi_canceller_a_r11,cell_area_um2,1.23845e+06
rfi_canceller_a_r11,core_area_um2,3.53495e+06
rfi_canceller_a_r11,die_area_um2,3.5689e+06
rfi_canceller_a_r11,die_aspect_ratio,2.4856
rfi_canceller_a_r11,excepted_endpoints,7146
rfi_canceller_a_r11,exceptions,16
rfi_canceller_a_r11,hold_slack_ns,0.059935
rfi_canceller_a_r11,latency_margin_cycles,0
rfi_canceller_a_r11,latency_spread_cycles,0
rfi_canceller_a_r11,max_delays_ns,8
rfi_canceller_a_r11,period_ns,8.333
rfi_canceller_a_r11,power_mw,79.5385
rfi_canceller_a_r11,setup_slack_ns,0.012514
rfi_canceller_a_r11,synth_cells,91674
rfi_canceller_a_r11,timed_endpoints,28071
rfi_canceller_a_r11,wire_length_um,4.47859e+06
rfi_canceller_b,bench_cycles_per_frame_pair,8192
rfi_canceller_b,bench_cycles_per_sample,2
rfi_canceller_b,bench_five_carriers_own_db_min,39.69
rfi_canceller_b,bench_five_carriers_own_margin_db_min,2.88
rfi_canceller_b,bench_five_carriers_raise_margin_db_min,0.3
rfi_canceller_b,bench_held_slot_own_db_min,35.99
rfi_canceller_b,bench_held_slot_own_margin_db_min,1.05
rfi_canceller_b,bench_held_slot_raise_margin_db_min,0.32
rfi_canceller_b,bench_latency_cycles,9
rfi_canceller_b,bench_log_floor_weak_db,45.82
rfi_canceller_b,bench_lone_slot_own_db_min,41.97
rfi_canceller_b,bench_lone_slot_own_margin_db_min,2.97
rfi_canceller_b,bench_lone_slot_raise_margin_db_min,0.1
rfi_canceller_b,bench_slots,3
rfi_canceller_b,bench_term_age_max,3
rfi_canceller_b,cell_area_um2,1.23477e+06
rfi_canceller_b,core_area_um2,3.21889e+06
rfi_canceller_b,die_area_um2,3.25083e+06
rfi_canceller_b,excepted_endpoints,7146
rfi_canceller_b,exceptions,16
rfi_canceller_b,hold_slack_ns,0.085137
rfi_canceller_b,latency_margin_cycles,0
rfi_canceller_b,latency_spread_cycles,0
rfi_canceller_b,max_delays_ns,8
rfi_canceller_b,period_ns,8.333
rfi_canceller_b,power_mw,79.4581
rfi_canceller_b,setup_slack_ns,0.043316
rfi_canceller_b,synth_cells,91743
rfi_canceller_b,timed_endpoints,28071
rfi_canceller_b,wire_length_um,4.47855e+06
rfi_canceller_b_r11,bench_cycles_per_frame_pair,8192
rfi_canceller_b_r11,bench_cycles_per_sample,2
rfi_canceller_b_r11,bench_five_carriers_own_db_min,39.69
rfi_canceller_b_r11,bench_five_carriers_own_margin_db_min,2.88
rfi_canceller_b_r11,bench_five_carriers_raise_margin_db_min,0.3
rfi_canceller_b_r11,bench_held_slot_own_db_min,35.99
rfi_canceller_b_r11,bench_held_slot_own_margin_db_min,1.05
rfi_canceller_b_r11,bench_held_slot_raise_margin_db_min,0.32
rfi_canceller_b_r11,bench_latency_cycles,9
rfi_canceller_b_r11,bench_lone_slot_own_db_min,41.97
rfi_canceller_b_r11,bench_lone_slot_own_margin_db_min,2.97
rfi_canceller_b_r11,bench_lone_slot_raise_margin_db_min,0.1
rfi_canceller_b_r11,bench_slots,3
rfi_canceller_b_r11,bench_term_age_max,3
rfi_canceller_b_r11,cell_area_um2,1.24965e+06
rfi_canceller_b_r11,core_area_um2,3.21889e+06
rfi_canceller_b_r11,die_area_um2,3.25083e+06
rfi_canceller_b_r11,excepted_endpoints,7146
rfi_canceller_b_r11,exceptions,16
rfi_canceller_b_r11,hold_slack_ns,0.002394
rfi_canceller_b_r11,latency_margin_cycles,0
rfi_canceller_b_r11,latency_spread_cycles,0
rfi_canceller_b_r11,max_delays_ns,8
rfi_canceller_b_r11,period_ns,8.333
rfi_canceller_b_r11,power_mw,80.8837
rfi_canceller_b_r11,setup_slack_ns,0.001719
rfi_canceller_b_r11,synth_cells,91674
rfi_canceller_b_r11,timed_endpoints,28071
rfi_canceller_b_r11,wire_length_um,4.57004e+06
