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

# SLEW ON EXTRACTED WIRES
# The repair rounds mend slew only where a limit is broken, so this session holds the design to a
# share of the library's limit. The constraints that sign-off reads are not changed.
if {[info exists eco_slew_limit]} {
    set_max_transition $eco_slew_limit [current_design]
}
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter $route_iterations]

# Functional mode holds the scan enable at 0, so no round sees slew on its tree, while sign-off
# judges its slew in both modes. The global route stage buffered it for its estimate, and on the
# layout of commit 2bbe817 one of its band nets read 325 ps at SS in sign-off's timing (limit 320).
# A round with the case lifted mends the limits alone.
unset_case_analysis [get_ports $scan_enable]
repair_routed_limits $platform/rcx_patterns.rules $route_options
set_case_analysis 0 [get_ports $scan_enable]
skip_output_hold
unset_dont_use $hold_cells
bar_cells $hold_barred_cells
set eco_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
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

# BAND RUNS
# A net that runs along the band between repeaters pays a via stack at each end, which the router's
# extraction leaves out. On the layout of commit 30473be sign-off read the reset's 900 um run to the
# result port's gate 31 ps later than the router (+1.2 ps against +32.5 ps). A round times the drivers
# of every net that spans more than band_run_span (14,352 of them there) 10% later, so that such runs
# are repaired with that much in hand.
set band_run_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver eq "" || [llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$span > $band_run_span} {
        lappend band_run_cells {*}[get_cells -quiet $driver]
    }
}
puts "band runs: [llength $band_run_cells] drivers of nets over $band_run_span um"
set_timing_derate -late 1.10 -cell_delay $band_run_cells
repair_routed_design $eco_margin $hold_margin $platform/rcx_patterns.rules $route_options
set_timing_derate -late 1.0 -cell_delay $band_run_cells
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

# PORT PATHS
# The result outputs' hold is judged against the reference register's late arrival, as flat timing
# reads it, with a margin of its own, since their setup at SS pays about twice what their hold gains
# at FF. The hold cells are SLVT alone, whose delay at SS is the smallest multiple of that at FF.
if {[llength $result_outputs]} {
    bar_cells $port_barred_buffers
    unset_dont_use $hold_cells
    time_output_hold
    set result_names [lmap port [get_ports $result_outputs] {get_full_name $port}]
    set other_outputs [lmap port [all_outputs] {
        expr {[get_full_name $port] in $result_names ? [continue] : $port}
    }]
    set_false_path -hold -to $other_outputs
    repair_routed_design $setup_margin $output_hold_margin $platform/rcx_patterns.rules $route_options
    unset_path_exceptions -hold -to $other_outputs
    skip_output_hold
    set_dont_use $hold_cells
    free_cells $port_barred_buffers
}

# An input's hold delay at FF is paid again at SS, as the clock's is, since sign-off gives the port's
# reference register and the capture register no common-path credit. The RVT and LVT buffers of the
# hold chains take two to two and a half times their FF delay at SS, where their SLVT twins (same
# footprint and pins) take far less at SS for a little less at FF. Each chain on a request input is
# walked from the port through buffers and inverters, and each hold buffer is taken to SLVT while the
# input's hold at either corner stays at the flow's margin, so that the window goes to setup. An input
# whose setup is under port_chain_setup_floor needs its window more on the setup side: its buffers are
# taken while its hold stays at zero or more, read with the margin of the stricter input delay alone,
# until its setup is back at the floor. No cell or wire is added.
# Setup of the partitions' scan inputs is left to the shift mode, so they have no path here.
proc port_setup_slack {port} {
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    expr {$path eq "" ? 1e30 : [get_property $path slack]}
}

if {[llength $port_chain_inputs]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin - 3}] [get_ports $margin_inputs]
    set swapped 0
    set kept 0
    foreach port [get_ports $port_chain_inputs] {
        set setup [port_setup_slack $port]
        set net [get_nets -of_objects $port]
        while {1} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] instance]
            set cell [$inst liberty_cell]
            if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} break
            set master [$cell name]
            set twin [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]
            if {$twin ne $master && [$cell is_buffer] && [string match hold* [get_full_name $inst]]} {
                replace_cell $inst $twin
                set hold [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
                set hold_floor [expr {$setup < $port_chain_setup_floor ? 0 : $hold_margin}]
                if {$hold < $hold_floor} {
                    replace_cell $inst $master
                    incr kept
                } else {
                    incr swapped
                    set setup [port_setup_slack $port]
                }
            }
            set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
    }
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin}] [get_ports $margin_inputs]
    puts "port chains: $swapped hold buffers of the inputs taken to SLVT, $kept kept for hold"
}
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
