name,figure,value
mfib,bench_bist_clocks,2618
mfib,bench_credit_loop_clocks,9
mfib,bench_cycles,26905
mfib,bench_latency_two_probes,26
mfib,bench_lookups_per_kclk,1000
mfib,bench_probes_per_klookup,2515
mfib,bench_quarter_lookups_per_kclk,250
mfib,bench_round_trip,9
mfib,bench_window_end_ns,21582
mfib,bench_window_start_ns,14698
mfib,cell_area_um2,10823.7
mfib,core_area_um2,175307
mfib,die_area_um2,178285
mfib,excepted_endpoints,1348
mfib,exceptions,18
mfib,hold_slack_ns,0.00174
mfib,max_delays_ns,0.84
mfib,period_ns,0.84
mfib,power_mw,89.5644
mfib,setup_slack_ns,0.002289
mfib,synth_cells,54666
mfib,timed_endpoints,45402
mfib,wire_length_um,1.40432e+06
mfib_bank,bench_bist_clocks,2618
mfib_bank,bench_credit_loop_clocks,9
mfib_bank,bench_cycles,26905
mfib_bank,bench_latency_two_probes,26
mfib_bank,bench_lookups_per_kclk,1000
mfib_bank,bench_probes_per_klookup,2515
mfib_bank,bench_quarter_lookups_per_kclk,250
mfib_bank,bench_round_trip,9
mfib_bank,bench_window_end_ns,21582
mfib_bank,bench_window_start_ns,14698
mfib_bank,cell_area_um2,2563.69
mfib_bank,core_area_um2,25281.9
mfib_bank,die_area_um2,26018.3
mfib_bank,excepted_endpoints,0
mfib_bank,exceptions,4
mfib_bank,hold_slack_ns,0.004683
mfib_bank,period_ns,0.84
mfib_bank,power_mw,10.9588
mfib_bank,setup_slack_ns,0.041147
mfib_bank,synth_cells,9902
mfib_bank,timed_endpoints,15350
mfib_bank,wire_length_um,251539
