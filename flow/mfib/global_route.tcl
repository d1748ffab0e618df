source flow/common.tcl
source flow/corners.tcl
load_built_stage 7_cts

# GLOBAL ROUTE
# The trunk's layers are set again, since the database does not hold them.
set_routing_layers -signal $signal_layers -clock $clock_layers
set trunk_nets [get_nets -quiet clock_trunk_*_net]
keep_nets_on_layers $trunk_layers [lmap net $trunk_nets {get_full_name $net}]
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations $congestion_iterations -congestion_report_file $report_dir/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 8_grt_routed

# REPAIR ON ROUTES
global_route -start_incremental
buffer_bare_ports
repair_scan_enable
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold global_routing
buffer_bare_ports
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_grt_congestion_repaired.rpt
check_placement
connect_supplies

# RESULTS
check_built_constrained 8_grt
estimate_parasitics -global_routing
report_corners 8_grt
save_stage 8_grt
