# Commands of the layout tool (laypnr) that OpenROAD does not have, behind procedures of the
# project's own, so that the flow's scripts keep to OpenROAD's commands. flow/common.tcl sources
# this file.

# Moves the routing tracks onto the rows' and sites' grid after make_tracks.tcl.
proc align_routing_tracks {} {
    align_tracks
}

# Builds the clock trees with a bound on skew, in ps; other options are clock_tree_synthesis's.
proc build_clock_tree {skew args} {
    clock_tree_synthesis {*}$args -max_skew $skew
}

# Keeps nets on a range of routing layers, such as M6-M7, in global and detailed routing and in
# the repairs, which hand the range on to the buffers that they insert.
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# The router's repairs by default also buffer long wires, resets, block inputs and wires over
# hardened blocks against crosstalk from their neighbours. Sign-off sets no limit on crosstalk, and
# on the top's long links those cures tripled the delay of a wire (a buffer every 20 to 40 um in
# place of about 140), so they are turned off. The setting is kept in the database; each stage sets
# it again after reading one.
proc skip_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# Repairs setup and hold on the extracted wires of a routed design, routes each change and extracts
# again, in rounds, and takes back a round that left timing worse. The routing options are
# detailed_route's.
proc repair_routed_design {setup_margin hold_margin rules route_options} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_options
}

# Mends slew and capacitance limits alone on the extracted wires of a routed design, in one round
# that repairs no hold and aims setup far below any path, so that only the limits decide it.
proc repair_routed_limits {rules route_options} {
    repair_routed_timing -rounds 1 -skip_hold -setup_margin -1000 \
        -extract_args [list -ext_model_file $rules] -route_args $route_options
}
