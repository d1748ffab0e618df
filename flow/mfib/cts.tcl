source flow/common.tcl
source flow/corners.tcl
read_corner_views
read_db $build_dir/6_scan_stitch.odb
skip_noise_repair
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc sta_pin {iterm} {
    sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PARTITION INSERTION DELAY
# The head is balanced to the registers inside the partitions, whose clock arrival only the routed
# partition's views carry (max and min clock tree path at the clock pin). The views of a placed
# partition have none, so the stage stops on them.
proc insertion_delay {view} {
    set file [open $view]
    set text [read $file]
    close $file
    set delays {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)}]
        if {![regexp $pattern $text -> first]} {
            error "$view has no clock tree path, so it is not a routed partition's view"
        }
        lappend delays $first
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}
set bank_view [lindex $hardened_libraries 0]
set bank_insertion [dict create]
foreach {corner name} {slow slow fast fast} {
    dict set bank_insertion $corner [insertion_delay [regsub {_slow\.lib$} $bank_view _$name.lib]]
}
puts "partition insertion delay: $bank_insertion ps"

# MACROS ON TRACKS
# The floorplan puts the SRAMs on the row grid, which leaves their M4 pins between M4 tracks.
# Each is moved by less than a track, so that its pins lie on the tracks of their layer.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin [$inst findITerm [$mterm getName]]
            break
        }
    }
    set shape [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
    set grid [$block findTrackGrid [$shape getTechLayer]]
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set track_y [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $track_y}]
    set offset [expr {($pin_y - $track_y) % $pitch}]
    set shift [expr {$offset > $pitch / 2 ? $pitch - $offset : -$offset}]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus $status
}

# SPARE FLOPS
source flow/spares.tcl
set spare_clock_pins [detach_spare_flops]

# PARTITION AND BAND CLOCK PINS
# The partitions and every register and gate on the band east of the link ends hang on the trunk,
# so the head's tree is built without them. The link ends stand within about 50 um of the head's
# east side and stay on the head's tree, since most of their paths run into the sequencer.
set clock_net [$block findNet $clock_port]
set banks [lsort -real -index 0 [lmap bank [instances_of $bank_master] {
    set pin [$bank findITerm $clock_port]
    list [um [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]] $pin
}]]
set band_west [expr {[um [[[[lindex $banks 0 1] getInst] getBBox] xMin]] + $link_end_reach}]
set band_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] || [um [lindex [[$iterm getInst] getLocation] 0]] >= $band_west} {
        lappend band_pins $iterm
        $iterm disconnect
    }
}
puts "[llength $band_pins] partition and band clock pins off the head's tree"

# SRAM CLOCK PINS
# An SRAM's clock pin is taken off its gate while the tree is built and put back after, so that
# the tree builder does not give the SRAMs a tree of their own, clocked apart from the registers
# that launch their inputs.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend macro_clocks [list $iterm $net]
                $iterm disconnect
                break
            }
        }
    }
}
puts "[llength $macro_clocks] SRAM clock pins taken off their gates"

set macro_gates {}
foreach pair $macro_clocks {
    foreach iterm [[lindex $pair 1] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
            $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
            lappend macro_gates $gate
        }
    }
}

# HEAD TREE
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
foreach pair $macro_clocks {
    lassign $pair iterm net
    $iterm connect $net
}

# SRAM CLOCK FEEDS
# Each SRAM gate gets a buffer of its own next to the driver of the leaf that it was put on, fed
# from one level higher, so the leaf's delay is taken back for the long wire into the channel.
# Most SRAM gates sit alone on their leaf, which the move leaves driving nothing on the ungated
# clock. Such a leaf is removed as its last gate moves, with every buffer above it that it leaves
# without a load.
set feed_master [[ord::get_db] findMaster $clock_root_buffer]
set emptied 0
foreach gate $macro_gates {
    set clock_pin [$gate findITerm CLK]
    set leaf_driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} continue
    set name [string map {. _ \\ {} [ _ ] _} [$gate getName]]
    set feed [odb::dbInst_create $block $feed_master clock_feed_$name]
    set feed_net [odb::dbNet_create $block clock_feed_net_$name]
    $feed_net setSigType CLOCK
    $feed setLocation {*}[$leaf_driver getLocation]
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$feed findITerm Y] connect $feed_net
    $clock_pin disconnect
    $clock_pin connect $feed_net

    set leaf $leaf_driver
    while {[string match BUF* [[$leaf getMaster] getName]]} {
        set net [[$leaf findITerm Y] getNet]
        set sinks [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            incr sinks [$iterm isInputSignal]
        }
        if {$sinks} break
        set upper [[[$leaf findITerm A] getNet] getFirstOutput]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        incr emptied
        if {$upper eq "NULL"} break
        set leaf [$upper getInst]
    }
}
puts "[llength $macro_gates] SRAM gates on feeds, $emptied clock buffers left without a sink removed"

# The gate stands where placement put it, often a channel's length from the SRAM, so each SRAM
# clock pin gets a buffer of its own beside it to keep the edge within the clock slew limit.
foreach pair $macro_clocks {
    set iterm [lindex $pair 0]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [sta_pin $iterm]] \
        -location [pin_location $iterm] -buffer_name clock_macro_drive -net_name clock_macro_drive_net]
    set_dont_touch $buffer
}

# TRUNK
# Buffers on the band, one at each partition pin and one halfway between two pins. The spine
# runs from the west end of the band to bank 1's pin, and splits there. The east branch passes
# banks 2 and 3 and ends at the output register. The return branch runs back west over as many
# stages of the same length, passes bank 0 and ends beside the root of the head's tree, so that
# no long wire is left between the trunk and that root. Both ends of the strip then see the same
# buffers and wire, so their port registers keep together at every corner, as wire delay does not
# scale with the corner. West of the split the partitions and the band hang on the return branch,
# which shares more of its path with the head and needs fewer delay buffers than the spine.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set band_top [um [[[[lindex $banks 0 1] getInst] getBBox] yMin]]
# Both branches run in the band's south rows. The band's wires crowd its north rows under the
# partitions' pins, where the spine's stages read half as much capacitance again once routed as
# the tree builder's estimate, and its east port registers came out 40 ps later than estimated.
set spine_y [expr {[um [$core yMin]] + $spine_height}]
set return_y [expr {[um [$core yMin]] + 6.0}]
set pin_x [lmap pair $banks {lindex $pair 0}]
set half [expr {([lindex $pin_x 1] - [lindex $pin_x 0]) / 2.0}]
set east_end [expr {[um [$core xMax]] - 10.0}]

set trunk_cells {}
set trunk_nets {}
proc trunk_stage {name x y input} {
    global block trunk_master trunk_cells trunk_nets dbu
    set inst [odb::dbInst_create $block $trunk_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend trunk_cells $name
    lappend trunk_nets $net
    return $net
}

lassign $pin_x pin0 pin1 pin2 pin3
set net [trunk_stage clock_trunk_root $trunk_start $port_y $clock_net]
set taps [dict create]
set tap_y [dict create]
set index 0
foreach x [list [expr {$pin0 - $half}] $pin0 [expr {$pin0 + $half}] $pin1] {
    set net [trunk_stage clock_trunk_spine$index $x $spine_y $net]
    dict set taps $x $net
    dict set tap_y $x $spine_y
    incr index
}
set split $net

set index 0
set east_x [list [expr {$pin1 + $half}] $pin2 [expr {$pin2 + $half}] $pin3 $east_end]
foreach x $east_x {
    set net [trunk_stage clock_trunk_east$index $x $spine_y $net]
    dict set taps $x $net
    dict set tap_y $x $spine_y
    incr index
}

set net $split
set index 0
set return_x [list [expr {$pin0 + $half}] $pin0 [expr {$pin0 - $half}] [expr {$pin0 - 2 * $half}] \
    [expr {$pin0 - 3 * $half}]]
if {[lindex $return_x end] < [um [$core xMin]] || [llength $return_x] != [llength $east_x]} {
    error "the return branch does not match the east branch inside the core"
}
foreach x $return_x {
    set net [trunk_stage clock_trunk_return$index $x $return_y $net]
    if {$x != [lindex $return_x end]} {
        dict set taps $x $net
        dict set tap_y $x $return_y
    }
    incr index
}
set head_net $net

# The clock port drives the trunk alone, and the head's tree hangs on the return branch.
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ni $trunk_cells} {
        $iterm disconnect
        $iterm connect $head_net
    }
}

# BAND TAPS
# A register or gate on the band hangs on a tap buffer at the stage nearest to it. The tree
# builder then works on the tap's net alone and never takes the next stage for one of its sinks.
set tap_nets [dict create]
foreach iterm $band_pins {
    if {[$iterm getMTerm] in [lmap pair $banks {[lindex $pair 1] getMTerm}]} continue
    set x [um [lindex [[$iterm getInst] getLocation] 0]]
    set nearest [lindex [lsort -real -index 1 [lmap tap [dict keys $taps] {list $tap [expr {abs($tap - $x)}]}]] 0 0]
    if {![dict exists $tap_nets $nearest]} {
        set name clock_tap[dict size $tap_nets]
        dict set tap_nets $nearest [trunk_stage $name $nearest [dict get $tap_y $nearest] [dict get $taps $nearest]]
    }
    $iterm connect [dict get $tap_nets $nearest]
}
puts "[dict size $tap_nets] taps on the band"
set tap_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && $net in [dict values $tap_nets]} {
        lappend tap_gates [[$inst findITerm GCLK] getNet]
    }
}
foreach name $trunk_cells {
    set_dont_touch [get_cells $name]
}
build_clock_tree $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -clk_nets [lmap net [concat [dict values $tap_nets] $tap_gates] {$net getName}]

# The stages stay on M6 and M7 at the layers' own width. The router keeps a wider rule on M2 to M7
# of this kit at the least width and drops its spacing, so a rule there changes nothing.
keep_nets_on_layers $trunk_layers [lmap net $trunk_nets {$net getName}]

# Each partition pin takes the stage at its own x, on the return branch for bank 0, at the split
# for bank 1 and on the east branch for banks 2 and 3.
foreach pair $banks {
    lassign $pair x pin
    $pin connect [dict get $taps $x]
}

# BALANCE
# The partitions' registers and those of every tap are brought to the head's mean arrival at SS,
# for which the ingress registers stand. When a partition lands later than the head, the head's
# root is delayed, and a partition or tap that lands early gets a delay chain in front of its pins.
# The reported FF figures are early arrivals, with the early derate.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

proc register_clock_pins {patterns} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend pins [sta_pin [$inst findITerm CLK]]
                break
            }
        }
    }
    return $pins
}
set west_registers [register_clock_pins {u_ingress.*}]
set east_registers [register_clock_pins {u_egress.u_result_port.* u_egress.credit_port*}]

proc mean_arrival {pins side} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc bank_arrival {iterm side corner} {
    global bank_insertion
    expr {[get_property [sta_pin $iterm] arrival_${side}_rise] + [dict get $bank_insertion $corner]}
}

proc report_arrivals {label} {
    global west_registers east_registers banks
    estimate_parasitics -placement
    foreach side {max min} corner {slow fast} {
        set west [mean_arrival $west_registers $side]
        set east [mean_arrival $east_registers $side]
        set line [format "%-9s %-4s west %6.1f east %6.1f banks" $label $corner $west $east]
        foreach pair $banks {
            append line [format " %6.1f" [bank_arrival [lindex $pair 1] $side $corner]]
        }
        puts $line
    }
}

proc loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Register clock pins below a net, through buffers and clock gates.
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [loads $net] {
            set master [[$iterm getInst] getMaster]
            set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
            if {[string match BUF* [$master getName]] || $output eq "GCLK"} {
                set next [[[$iterm getInst] findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } elseif {[string match *DF* [$master getName]]} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    return $pins
}
set head_roots [loads $head_net]

# Puts one buffer in front of the given pins, beside the first pin, and returns its input pin.
proc pad_pins {iterms name master} {
    global trunk_cells
    set buffer [insert_buffer -buffer_cell $master -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
        -location [pin_location [lindex $iterms 0]] -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $buffer]
    lappend trunk_cells [$inst getName]
    return [$inst findITerm A]
}

# A delay chain grows from the pins back toward the trunk. Its first buffer drives the pins, and
# every later one is of the balance kind and goes in front of it. The later ones only add delay,
# and a small buffer spends far less power a stage on its own pins.
proc pad_chain {front iterms name driver} {
    global balance_buffer
    if {$front eq ""} {
        return [pad_pins $iterms $name $driver]
    }
    pad_pins [list $front] $name $balance_buffer
    return $front
}

report_arrivals trunk

# The head's own tree, estimated on the clock wire layer, reads faster once routed on the clock
# layers, so the partitions and taps are brought to the head's mean less that offset. A chain
# stops within half a balance stage of that target. The east tap's port registers are aimed at
# the mean less east_tap_offset instead, since sign-off reads them further ahead of the mean of
# all registers than the estimate does.
proc balance_target {{offset ""}} {
    global west_registers head_route_offset
    if {$offset eq ""} {
        set offset $head_route_offset
    }
    expr {[mean_arrival $west_registers max] - $offset}
}
set window [expr {$balance_stage / 2.0}]

set front ""
for {set pads 0} {1} {incr pads} {
    estimate_parasitics -placement
    set head [balance_target]
    set late [tcl::mathfunc::max {*}[lmap pair $banks {expr {[bank_arrival [lindex $pair 1] max slow] - $head}}]]
    if {$late < $window} break
    set front [pad_chain $front $head_roots clock_head_pad $trunk_buffer]
}
puts "head root delayed by $pads stages"

foreach pair $banks {
    set pin [lindex $pair 1]
    set front ""
    for {set pads 0} {1} {incr pads} {
        estimate_parasitics -placement
        if {[balance_target] - [bank_arrival $pin max slow] < $window} break
        set front [pad_chain $front [list $pin] clock_bank_pad $trunk_buffer]
    }
    puts "[[$pin getInst] getName] delayed by $pads stages"
}

dict for {x net} $tap_nets {
    set registers [registers_below $net]
    set tap_loads [loads $net]
    set offset $head_route_offset
    foreach pin $east_registers {
        if {$pin in $registers} {
            set offset $east_tap_offset
            break
        }
    }
    set front ""
    for {set pads 0} {1} {incr pads} {
        estimate_parasitics -placement
        if {[balance_target $offset] - [mean_arrival $registers max] < $window} break
        set front [pad_chain $front $tap_loads clock_tap_pad $trunk_buffer]
    }
    puts [format "tap at %.1f um, %d registers, delayed by %d stages" $x [llength $registers] $pads]

    # A register that the tap clocks directly lands a clock gate and its tree earlier than those
    # behind the gates, so it gets buffers of its own up to the tap's mean. The output and credit
    # registers at the east end are port registers, which must stay within the port skew limit.
    estimate_parasitics -placement
    set mean [mean_arrival $registers max]
    set padded 0
    foreach pin $registers {
        set iterm [sta::sta_to_db_pin $pin]
        set front ""
        while {$mean - [get_property $pin arrival_max_rise] > $port_skew_limit / 2.0} {
            set front [pad_chain $front [list $iterm] clock_register_pad $balance_buffer]
            estimate_parasitics -placement
            incr padded
        }
    }
    puts "tap at [format %.1f $x] um, $padded buffers in front of early registers"
}

detailed_placement
foreach name $trunk_cells {
    set_dont_touch [get_cells $name]
}
connect_supplies
report_arrivals balanced

# The spare flops join the leaves once the registers are balanced, so that no delay chain is
# built for a spare alone.
hang_spare_flops $spare_clock_pins

# CONSTRAINTS AFTER THE TREE
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners 7_cts_tree

# REPAIR
# The hold cells are barred from every other step by the platform's pattern for weak cells.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold placement
detailed_placement
check_placement
connect_supplies

# RESULTS
check_built_constrained 7_cts
set unloaded {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set sinks [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                incr sinks [$load isInputSignal]
            }
        }
    }
    if {$sinks == 0} {
        lappend unloaded [$inst getName]
    }
}
if {[llength $unloaded]} {
    error "[llength $unloaded] buffers or clock gates drive no sink, such as [lrange $unloaded 0 3]"
}
estimate_parasitics -placement
report_corners 7_cts
report_arrivals repaired
save_stage 7_cts
