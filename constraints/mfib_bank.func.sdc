source /opt/signoff/sdc.tcl

# CLOCK (ps)
set clk_period 840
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
# Functional mode holds the scan shift enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BANK LINK
# Every port is registered at the bank. The top takes 0.45 of the period on each side,
# so inputs arrive at 0.45 and outputs must leave by 0.45.
set port_share 0.45
set input_arrival [expr {$port_share * $clk_period}]
set output_budget [expr {(1.0 - $port_share) * $clk_period}]
set core [at_mean_arrival clk]

set link_inputs [get_ports {rst_n wake probe_* upd_valid upd_bucket* upd_way* upd_rpf_fail cfg_valid cfg_op* cfg_index* cfg_way* cfg_word* cfg_wdata* bist_start}]
set link_outputs [get_ports {resp_* upd_credit cfg_ack bist_busy bist_fail}]
set_input_delay {*}$core -max $input_arrival $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $output_budget $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# TEST PORTS
# The chains start and end beside their pins, so the scan ports keep the link budgets.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max $input_arrival $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $output_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
