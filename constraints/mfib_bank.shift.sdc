source /opt/signoff/sdc.tcl

# CLOCK (ps)
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file come with a typical view only, so they take 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# TEST MODE
# Scan shift: every flop takes its scan input, and test_mode holds the macro enables low.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BANK LINK AND SCAN PORTS
# The same shares of the period as in the functional mode, at the shift clock.
set port_share 0.45
set input_arrival [expr {$port_share * $clk_period}]
set output_budget [expr {(1.0 - $port_share) * $clk_period}]
set core [at_mean_arrival clk]

set bank_inputs [get_ports {rst_n wake probe_* upd_valid upd_bucket* upd_way* upd_rpf_fail cfg_valid cfg_op* cfg_index* cfg_way* cfg_word* cfg_wdata* bist_start scan_en test_mode scan_in*}]
set bank_outputs [get_ports {resp_* upd_credit cfg_ack bist_busy bist_fail scan_out*}]
set_input_delay {*}$core -max $input_arrival $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set_output_delay {*}$core -max $output_budget $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs
