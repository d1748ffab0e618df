source flow/common.tcl
source flow/corners.tcl
load_built_stage 9_route
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/9_route.spef
}

# REPAIR ON EXTRACTED WIRES
# The database does not hold the routing layers of the trunk, so they are set again.
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists trunk_layers]} {
    keep_nets_on_layers $trunk_layers [lmap net [get_nets -quiet clock_trunk_*_net] {get_full_name $net}]
}
lassign [split $signal_layers -] bottom_layer top_layer
skip_output_hold
unset_dont_use $hold_cells
bar_cells $hold_barred_cells
set eco_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
repair_routed_design $eco_margin $hold_margin $platform/rcx_patterns.rules \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter $route_iterations]
set_dont_use $hold_cells
free_cells $hold_barred_cells
time_output_hold
check_placement
connect_supplies
save_stage 9_eco

# RESULTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
read_spef $build_dir/9_eco.spef
check_built_constrained 9_eco
report_corners 9_eco
