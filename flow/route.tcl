source flow/common.tcl
source flow/corners.tcl
load_built_stage 8_grt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $report_dir/9_route_drc.rpt -verbose 1
save_stage 9_route

# RESULTS
# The database is saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_route.spef
read_spef $build_dir/9_route.spef
report_corners 9_route
