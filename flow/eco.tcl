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
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter $route_iterations]
repair_routed_design $eco_margin $hold_margin $platform/rcx_patterns.rules $route_options

# PARTITION INPUTS
# The router reads the links into the partitions up to 40 ps better than sign-off, whose clock
# latencies come out longer. A second round times the cells that drive a partition's inputs 10%
# later, so that it works on those links with that much in hand.
set partition_inputs {}
foreach inst [get_cells -quiet -filter "ref_name == $bank_master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![sta::is_clock [sta::find_pin [get_full_name $pin]]]} {
            lappend partition_inputs $pin
        }
    }
}
set link_cells [lmap cell [get_fanin -to $partition_inputs -flat -only_cells] {
    expr {[get_full_name $cell] eq "" ? [continue] : $cell}
}]
set_timing_derate -late 1.15 -cell_delay $link_cells
repair_routed_design $eco_margin $hold_margin $platform/rcx_patterns.rules $route_options
set_timing_derate -late 1.05 -cell_delay $link_cells

# REQUEST INPUTS
# A last round gives the inputs timed from the mean clock arrival a few ps more hold margin, and
# aims setup at the flow's plain margin, since their window between hold at FF and setup at SS is
# too narrow for the margin above.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin - 3}] [get_ports $margin_inputs]
repair_routed_design $setup_margin $hold_margin $platform/rcx_patterns.rules $route_options
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin}] [get_ports $margin_inputs]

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
