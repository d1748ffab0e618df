source flow/common.tcl
source flow/corners.tcl
read_corner_views
read_db $build_dir/6_scan_stitch.odb
skip_noise_repair
read_constraints
set block [ord::get_db_block]

# MACROS ON TRACKS
# The floorplan puts the macros on the row grid, which leaves their M4 pins between M4 tracks,
# where the router finds no access. Each macro is moved by less than a track, so that its pins lie
# on the tracks of their layer.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin ""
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

# ROOT CLOCK GATE
# The gate that stops the whole bank at idle stands next to the clock pin, so that the tree is
# built below it and the ungated stretch of the clock stays short.
if {$root_clock_gate ne ""} {
    set gate [$block findInst $root_clock_gate]
    set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$gate getMaster] getWidth]) / 2}]
    $gate setLocation $x [$core yMin]
    $gate setPlacementStatus PLACED
    detailed_placement
}

# MACRO CLOCK PINS
# A macro's clock pin is taken off its gate while the tree is built and put back after. The tree
# builder would otherwise give the macros a tree of their own, clocked well apart from the
# registers that launch their inputs, which costs hold buffers at every input.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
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
puts "[llength $macro_clocks] macro clock pins taken off their gates"

# Every macro has a gate of its own beside its clock pin. It is sized to drive the pin's load
# with a sharp edge.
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

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
# Leaf clusters where a level's config sets them
set cluster_options {}
if {[info exists clock_cluster_size]} {
    lappend cluster_options -sink_clustering_size $clock_cluster_size
}
if {[info exists clock_cluster_diameter]} {
    lappend cluster_options -sink_clustering_max_diameter $clock_cluster_diameter
}
source flow/spares.tcl
set spare_clock_pins [detach_spare_flops]
build_clock_tree $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cluster_options
hang_spare_flops $spare_clock_pins
foreach pair $macro_clocks {
    lassign $pair iterm net
    $iterm connect $net
}

# MACRO CLOCK FEEDS
# The tree ends far below the macro gates, at the registers, so the leaf that a gate was put on
# drives the channel's whole length. Each gate gets a buffer of its own next to that leaf's
# driver, fed from macro_feed_levels higher, which takes the leaf's delay back for the long wire.
# With one level the macros were clocked about 90 ps after the registers that launch their inputs
# at SS, and the hold cells at the write data pins cost the setup of those pins; two levels took
# the partition from -12 to +34 ps of setup in the flow's own timing after routing.
#
# The tree builder often gives a macro gate a leaf of its own, which the move to the feed leaves
# driving nothing. Such a leaf is removed as its last gate moves, and so is every buffer above it
# that it leaves without a load, since each would still switch in every clock that the root gate
# passes.
set feed_master [[ord::get_db] findMaster $clock_root_buffer]
set emptied 0
foreach gate $macro_gates {
    set clock_pin [$gate findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf_driver ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} continue
    set leaf $leaf_driver
    # Climb further up the tree, a level a step, while the level above is a buffer.
    for {set climbed 1} {$climbed < $macro_feed_levels} {incr climbed} {
        set upper ""
        foreach iterm [[[$leaf_driver findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set upper [$iterm getInst]
            }
        }
        if {$upper eq "" || [$upper findITerm A] eq "NULL"} break
        set leaf_driver $upper
    }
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
puts "[llength $macro_gates] macro gates on feeds, $emptied clock buffers left without a sink removed"
detailed_placement
connect_supplies

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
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
check_constrained 7_cts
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
save_stage 7_cts
