source flow/common.tcl
source flow/corners.tcl
set eco_dir $::env(ECO_DIR)
set eco_script $::env(ECO_SCRIPT)
file mkdir $eco_dir
load_built_stage final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

# TIMING BEFORE
proc worst_slacks {} {
    set figures {}
    foreach corner {slow fast} {
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] $side]]
        }
    }
    return $figures
}
set before [worst_slacks]

# ECO SCRIPT
# The script is read twice: first to list its edits, then the edits are made, so that every d: and
# qn: reference names the net as it was before any edit.
set edits {}
set anchor ""
proc eco_anchor {args} { set ::anchor $args; lappend ::edits [list anchor $args] }
proc eco_net {name} { lappend ::edits [list net $name] }
proc eco_cell {name kind pins} { lappend ::edits [list cell $name $kind $pins] }
proc eco_connect {inst pin ref} { lappend ::edits [list connect $inst $pin $ref] }
source $eco_script
if {$anchor eq ""} {
    error "$eco_script names no anchor register"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# REFERENCES
set new_nets [dict create]
set references [dict create]
foreach edit $edits {
    set refs {}
    switch [lindex $edit 0] {
        cell { set refs [dict values [lindex $edit 3]] }
        connect { set refs [list [lindex $edit 3]] }
    }
    foreach ref $refs {
        if {[dict exists $references $ref]} continue
        lassign [split $ref :] kind name
        switch $kind {
            qn { set net [[[find_inst $name] findITerm QN] getNet] }
            clk { set net [[[find_inst $name] findITerm CLK] getNet] }
            d { set net [[[find_inst $name] findITerm D] getNet] }
            port {
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} { error "no port $name" }
                set net [$bterm getNet]
            }
            net { continue }
            default { error "unknown reference $ref" }
        }
        if {$net eq "NULL"} {
            error "$ref has no net"
        }
        dict set references $ref $net
    }
}

# SPARES
# A spare is free while its inputs hang on its group's tie. Each cell takes the free spare of its
# kind that stands nearest the last anchor register named before it.
set spare_kinds {
    INV inv2_ INV4 inv4 BUF buf2 BUF4 buf4 NAND2 nand2_ NOR2 nor2_ AOI21 aoi21 OAI21 oai21
    AO22 ao22 XOR2 xor2 FLOP flop_
}
set taken {}
set flops [dict create]
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
proc resolve {ref} {
    global references new_nets block
    lassign [split $ref :] kind name
    if {$kind eq "net"} {
        if {![dict exists $new_nets $name]} {
            error "net $name is not declared"
        }
        set net [dict get $new_nets $name]
        if {$net eq ""} {
            set net [odb::dbNet_create $block eco_$name]
            dict set new_nets $name $net
        }
        return $net
    }
    return [dict get $references $ref]
}

# A spare is free while every input but a flop's clock, scan enable and scan input hangs on its
# group's tie, so that a second fix on a changed database never takes one that a first fix used.
proc spare_free {inst} {
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "${group}_tie_low"} {
            return 0
        }
    }
    return 1
}

proc take_spare {kind x y} {
    global spare_kinds block taken
    set suffix [dict get $spare_kinds $kind]
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_g*_$suffix* $name] || $name in $taken || ![spare_free $inst]} continue
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && $name < [lindex $best 1])} {
            set best [list $distance $name $inst]
        }
    }
    if {$best eq ""} {
        error "no free spare of kind $kind"
    }
    lappend taken [lindex $best 1]
    return $best
}

set log [open $eco_dir/eco_cells.txt w]
puts $log [format "%-14s %-6s %-28s %-22s %8s" label kind spare master from_um]
foreach edit $edits {
    switch [lindex $edit 0] {
        anchor {
            # An anchor is a register, or a point in microns where a long run needs a repeater.
            set where [lindex $edit 1]
            if {[llength $where] == 2} {
                lassign [lmap value $where {expr {round($value * $dbu)}}] anchor_x anchor_y
            } else {
                lassign [centre [find_inst [lindex $where 0]]] anchor_x anchor_y
            }
        }
        net {
            dict set new_nets [lindex $edit 1] ""
        }
        cell {
            lassign $edit -> label kind pins
            if {![dict exists $spare_kinds $kind]} {
                error "unknown spare kind $kind"
            }
            set best [take_spare $kind $anchor_x $anchor_y]
            lassign $best distance name inst
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            foreach {pin ref} $pins {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "$name has no pin $pin"
                }
                set old [$iterm getNet]
                # A spare flop's output already carries its scan chain, so a new net named on it
                # becomes that net and the chain goes on.
                if {$pin eq "QN" && $old ne "NULL"} {
                    lassign [split $ref :] ref_kind ref_name
                    if {$ref_kind ne "net" || ![dict exists $new_nets $ref_name]} {
                        error "$label: a flop's QN can only name a declared net"
                    }
                    # Pins that the script put on the net before the flop came move onto the chain.
                    set early [dict get $new_nets $ref_name]
                    if {$early ne ""} {
                        foreach early_pin [$early getITerms] {
                            set early_inst [$early_pin getInst]
                            set early_held [$early_inst isDoNotTouch]
                            $early_inst setDoNotTouch 0
                            $early_pin disconnect
                            $early_pin connect $old
                            $early_inst setDoNotTouch $early_held
                        }
                        dict unset touched [$early getName]
                        odb::dbNet_destroy $early
                    }
                    dict set new_nets $ref_name $old
                    touch $old
                    continue
                }
                set net [resolve $ref]
                touch $old
                if {$old ne "NULL"} {
                    $old setDoNotTouch 0
                }
                $iterm disconnect
                $iterm connect $net
                touch $net
            }
            $inst setDoNotTouch $held
            dict set flops $label $name
            puts $log [format "%-14s %-6s %-28s %-22s %8.1f" $label $kind $name [[$inst getMaster] getName] \
                [expr {$distance / double($dbu)}]]
        }
        connect {
            lassign $edit -> inst_name pin ref
            set iterm [[find_inst $inst_name] findITerm $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
                error "$inst_name/$pin is not an input"
            }
            set old [$iterm getNet]
            set net [resolve $ref]
            touch $old
            $iterm disconnect
            $iterm connect $net
            touch $net
            puts $log [format "%-14s %-6s %-28s %-22s %8s" move $pin $inst_name [expr {$old eq "NULL" ? "-" : [$old getName]}] -]
        }
    }
}

# SCAN CHAINS
# A spare flop whose clock moves to another leaf shifts into the next flop of its chain across
# the skew between the two leaves. Its chain net therefore takes a spare buffer beside the next
# flop, as hold repair would, and the shift path keeps its hold.
foreach edit $edits {
    if {[lindex $edit 0] ne "cell" || [lindex $edit 2] ne "FLOP" || ![dict exists [lindex $edit 3] CLK]} continue
    set flop [find_inst [dict get $flops [lindex $edit 1]]]
    set chain [[$flop findITerm QN] getNet]
    foreach iterm [$chain getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI" || [$iterm getInst] eq $flop} continue
        lassign [centre [$iterm getInst]] next_x next_y
        lassign [take_spare BUF $next_x $next_y] distance name buffer
        $buffer setDoNotTouch 0
        set chain_net [odb::dbNet_create $block eco_[lindex $edit 1]_chain]
        foreach pin {A Y} net [list $chain $chain_net] {
            set pin_term [$buffer findITerm $pin]
            set old [$pin_term getNet]
            touch $old
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
            }
            $pin_term disconnect
            $pin_term connect $net
        }
        $buffer setDoNotTouch 1
        $iterm disconnect
        $iterm connect $chain_net
        touch $chain
        touch $chain_net
        puts $log [format "%-14s %-6s %-28s %-22s %8.1f" [lindex $edit 1]_chain BUF $name [[$buffer getMaster] getName] \
            [expr {$distance / double($dbu)}]]
    }
}
close $log
foreach {name net} $new_nets {
    if {$net eq ""} {
        error "net $name is declared and never used"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        incr drivers [$iterm isOutputSignal]
    }
    if {$drivers != 1} {
        error "net $name has $drivers drivers"
    }
}

# REACH
# Each taken spare's distance to the pins of the design's own cells on its nets, the nearest and the
# farthest, in microns.
set file [open $eco_dir/eco_reach.txt w]
puts $file [format "%-28s %10s %10s" spare nearest_um farthest_um]
foreach name $taken {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    set distances {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {[string match spare_* [$peer getName]]} continue
            lassign [centre $peer] px py
            lappend distances [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        }
    }
    if {[llength $distances]} {
        set distances [lsort -real $distances]
        puts $file [format "%-28s %10.1f %10.1f" $name [lindex $distances 0] [lindex $distances end]]
    } else {
        puts $file [format "%-28s %10s %10s" $name - -]
    }
}
close $file

# ROUTING
# Only the changed nets lose their wires. The incremental global route gives them guides, and the
# detailed router reroutes them.
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $eco_dir/route_drc.rpt -verbose 1

# FINAL VIEWS
set file [open $eco_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
set file [open $eco_dir/spares_used.txt w]
foreach name [lsort $taken] {
    puts $file $name
}
close $file
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat {TAPCELL*} $filler_cells] $eco_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/final.spef
}

# TIMING AFTER
set after [worst_slacks]
set file [open $eco_dir/eco_timing.txt w]
puts $file [format "%-12s %8s %8s" check before after]
foreach label {"setup SS" "hold SS" "setup FF" "hold FF"} old $before new $after {
    puts $file [format "%-12s %8.1f %8.1f" $label $old $new]
}
close $file
set outputs [lmap name $taken {get_pins $name/[expr {[string match *flop* $name] ? "QN" : "Y"}]}]
report_checks -path_delay max -corner slow -through $outputs -digits 1 > $eco_dir/eco_setup_paths.txt
report_checks -path_delay min -corner fast -through $outputs -digits 1 > $eco_dir/eco_hold_paths.txt
puts "eco: [llength $taken] spares used, [dict size $touched] nets rerouted"
