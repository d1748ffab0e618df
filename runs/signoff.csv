name,figure,value
mfib,bench_bist_clocks,2622
mfib,bench_cold_latency_two_probes,26
mfib,bench_cold_round_trip,9
mfib,bench_credit_loop_clocks,9
mfib,bench_cycles,41952
mfib,bench_fixed_lookups_per_kclk,1000
mfib,bench_fixed_probes_per_klookup,2515
mfib,bench_latency_two_probes,26
mfib,bench_lookups_per_kclk,1000
mfib,bench_probes_per_klookup,2510
mfib,bench_quarter_lookups_per_kclk,250
mfib,bench_round_trip,9
mfib,bench_window_end_ns,34241
mfib,bench_window_start_ns,27358
mfib,cell_area_um2,12060.8
mfib,core_area_um2,175784
mfib,die_area_um2,178686
mfib,excepted_endpoints,1348
mfib,exceptions,18
mfib,hold_slack_ns,0.007212
mfib,max_delays_ns,0.84
mfib,period_ns,0.84
mfib,power_mw,64.704
mfib,setup_slack_ns,0.007241
mfib,synth_cells,59162
mfib,timed_endpoints,50710
mfib,wire_length_um,1.39002e+06
mfib_bank,bench_bist_clocks,2622
mfib_bank,bench_cold_latency_two_probes,26
mfib_bank,bench_cold_round_trip,9
mfib_bank,bench_credit_loop_clocks,9
mfib_bank,bench_cycles,41952
mfib_bank,bench_fixed_lookups_per_kclk,1000
mfib_bank,bench_fixed_probes_per_klookup,2515
mfib_bank,bench_latency_two_probes,26
mfib_bank,bench_lookups_per_kclk,1000
mfib_bank,bench_probes_per_klookup,2510
mfib_bank,bench_quarter_lookups_per_kclk,250
mfib_bank,bench_round_trip,9
mfib_bank,bench_window_end_ns,34241
mfib_bank,bench_window_start_ns,27358
mfib_bank,cell_area_um2,2517.75
mfib_bank,core_area_um2,25290.8
mfib_bank,die_area_um2,26016.7
mfib_bank,excepted_endpoints,0
mfib_bank,exceptions,4
mfib_bank,hold_slack_ns,0.008498
mfib_bank,period_ns,0.84
mfib_bank,power_mw,8.09893
mfib_bank,setup_slack_ns,0.074786
mfib_bank,synth_cells,10006
mfib_bank,timed_endpoints,15822
mfib_bank,wire_length_um,230684
mfib_bank_eco,bench_bist_clocks,2622
mfib_bank_eco,bench_cold_latency_two_probes,26
mfib_bank_eco,bench_cold_round_trip,9
mfib_bank_eco,bench_credit_loop_clocks,9
mfib_bank_eco,bench_cycles,41952
mfib_bank_eco,bench_fixed_lookups_per_kclk,1000
mfib_bank_eco,bench_fixed_probes_per_klookup,2515
mfib_bank_eco,bench_latency_two_probes,26
mfib_bank_eco,bench_lookups_per_kclk,1000
mfib_bank_eco,bench_probes_per_klookup,2510
mfib_bank_eco,bench_quarter_lookups_per_kclk,250
mfib_bank_eco,bench_round_trip,9
mfib_bank_eco,bench_window_end_ns,34241
mfib_bank_eco,bench_window_start_ns,27358
mfib_bank_eco,cell_area_um2,2517.75
mfib_bank_eco,core_area_um2,25290.8
mfib_bank_eco,die_area_um2,26016.7
mfib_bank_eco,excepted_endpoints,0
mfib_bank_eco,exceptions,4
mfib_bank_eco,hold_slack_ns,0.003642
mfib_bank_eco,period_ns,0.84
mfib_bank_eco,power_mw,8.10865
mfib_bank_eco,setup_slack_ns,0.055104
mfib_bank_eco,synth_cells,10077
mfib_bank_eco,timed_endpoints,15824
mfib_bank_eco,wire_length_um,231219
mfib_eco,bench_bist_clocks,2622
mfib_eco,bench_cold_latency_two_probes,26
mfib_eco,bench_cold_round_trip,9
mfib_eco,bench_credit_loop_clocks,9
mfib_eco,bench_cycles,41952
mfib_eco,bench_fixed_lookups_per_kclk,1000
mfib_eco,bench_fixed_probes_per_klookup,2515
mfib_eco,bench_latency_two_probes,26
mfib_eco,bench_lookups_per_kclk,1000
mfib_eco,bench_probes_per_klookup,2510
mfib_eco,bench_quarter_lookups_per_kclk,250
mfib_eco,bench_round_trip,9
mfib_eco,bench_window_end_ns,34241
mfib_eco,bench_window_start_ns,27358
mfib_eco,cell_area_um2,11795.1
mfib_eco,core_area_um2,175784
mfib_eco,die_area_um2,178686
mfib_eco,excepted_endpoints,1348
mfib_eco,exceptions,18
mfib_eco,hold_slack_ns,0.011562
mfib_eco,max_delays_ns,0.84
mfib_eco,period_ns,0.84
mfib_eco,power_mw,64.7531
mfib_eco,setup_slack_ns,0.01997
mfib_eco,synth_cells,58118
mfib_eco,timed_endpoints,51008
mfib_eco,wire_length_um,1.3743e+06
