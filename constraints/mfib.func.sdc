source /opt/signoff/sdc.tcl

# CLOCKS (ps)
set clk_period 840
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The filter SRAMs and the register files come with a typical view only, so they take 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# TEST MODE
# Functional mode holds the scan shift enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# REQUEST AND RESULT PORTS
set core [at_mean_arrival clk]
set core_inputs [get_ports {req_valid req_vrf* req_group* req_source* req_iif* req_tag* res_credit}]
set core_outputs [get_ports {req_ready res_valid res_tag* res_pointer* res_iif* res_status*}]
set_input_delay {*}$core -max 340 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 420 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB PORTS
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TEST PORTS
# The scan ports take the request and APB figures of their clock. The last chain holds the pclk flops.
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 340 $clk_scan_inputs
set_input_delay {*}$core -min 0 $clk_scan_inputs
set_output_delay {*}$core -max 420 $clk_scan_outputs
set_output_delay {*}$core -min 0 $clk_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[11]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[11]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[11]}]

# The partitions' chains run from the west edge to their pins with no top register, up to 1,200 um
# each way, which no single clock covers. Their setup is left to the shift mode, which times them
# at the tester's rate, and their hold stays checked here.
set partition_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set partition_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_false_path -setup -from $partition_scan_inputs
set_false_path -setup -to $partition_scan_outputs

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Both resets are asynchronous and enter through synchronizers, in the core and in the APB domain.
# They must reach the first stage within one core period, and have no hold check.
set reset_bound $clk_period
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The APB handshake synchronizes its request and acknowledge, and holds address, data and error stable
# while they cross, so each crossing path is bounded by one core period and has no hold check.
set crossing_bound $clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
