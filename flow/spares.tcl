# SPARE CELLS
# Groups of spare cells on a grid over the rows, for metal-only fixes (Specification, Spare cells and
# metal-only ECOs). Each group's inputs hang on a tie cell of its own and its outputs stay open. The
# flops take the clock and the scan enable, and the stitch puts them into the chains. A grid
# cell whose free rows lie under a macro is served from the nearest free point, and a cell with less
# than a fifth of its area free of macros is left to its neighbours. A level that names a clock gate
# for its spares puts their flops behind it until the tree is built, so that the stitch finds them
# on that gate's clock.
set spare_mix {
    inv2_0  INVx2_ASAP7_75t_L   inv2_1  INVx2_ASAP7_75t_L   inv4    INVx4_ASAP7_75t_L
    buf2    BUFx2_ASAP7_75t_L   buf4    BUFx4_ASAP7_75t_L
    nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0  NOR2x1_ASAP7_75t_L  nor2_1  NOR2x1_ASAP7_75t_L
    aoi21   AOI21x1_ASAP7_75t_L oai21   OAI21x1_ASAP7_75t_L ao22    AO22x1_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L  flop_0  SDFHx1_ASAP7_75t_R  flop_1  SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_L

proc spare_obstacles {block halo} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spare_free {x y obstacles} {
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

proc insert_spares {pitch halo_um report} {
    global spare_mix spare_tie scan_enable clock_port
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set obstacles [spare_obstacles $block $halo]
    set core [$block getCoreArea]
    set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($dbu) / $pitch))}]
    set lines [expr {int(ceil(([$core yMax] - [$core yMin]) / double($dbu) / $pitch))}]
    set step_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
    set step_y [expr {([$core yMax] - [$core yMin]) / double($lines)}]
    set probe $dbu

    set clock_net [[$block findBTerm $clock_port] getNet]
    if {[info exists ::spare_clock_gate]} {
        set clock_net [[[$block findInst $::spare_clock_gate] findITerm GCLK] getNet]
    }
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set out [open $report w]
    puts $out [format "%-10s %10s %10s %8s" group x_um y_um free_pct]
    set groups 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x0 [expr {[$core xMin] + $column * $step_x}]
            set y0 [expr {[$core yMin] + $line * $step_y}]

            # Free share of the cell, on a lattice of a micron
            set free 0
            set total 0
            set best ""
            set centre_x [expr {$x0 + $step_x / 2}]
            set centre_y [expr {$y0 + $step_y / 2}]
            for {set y [expr {$y0 + $probe / 2}]} {$y < $y0 + $step_y} {set y [expr {$y + $probe}]} {
                for {set x [expr {$x0 + $probe / 2}]} {$x < $x0 + $step_x} {set x [expr {$x + $probe}]} {
                    incr total
                    if {[spare_free $x $y $obstacles]} {
                        incr free
                        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $x $y]
                        }
                    }
                }
            }
            if {$free < 0.2 * $total} continue

            # One group, two rows of cells from the chosen point
            set name [format "spare_g%03d" $groups]
            lassign $best -> x y
            set x [expr {round($x)}]
            set y [expr {round($y)}]
            set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_tie_low]
            [$tie findITerm L] connect $tie_net
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set offset [[$tie getMaster] getWidth]
            set index 0
            foreach {kind master_name} $spare_mix {
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${name}_$kind]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    set pin [$mterm getName]
                    set iterm [$inst findITerm $pin]
                    switch -- $pin {
                        CLK { $iterm connect $clock_net }
                        SE { $iterm connect $enable_net }
                        SI {}
                        default { $iterm connect $tie_net }
                    }
                }
                if {[$inst findITerm QN] ne "NULL"} {
                    [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_${kind}_qn]
                }
                set row_offset [expr {($index % 2) * 270}]
                $inst setLocation [expr {$x + $offset}] [expr {$y + $row_offset}]
                $inst setPlacementStatus PLACED
                if {$index % 2} {
                    set offset [expr {$offset + [$master getWidth]}]
                }
                incr index
            }
            puts $out [format "%-10s %10.2f %10.2f %8.1f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {100.0 * $free / $total}]]
            incr groups
        }
    }
    close $out
    puts "spares: $groups groups of [expr {[llength $spare_mix] / 2}] cells on a grid of $columns by $lines"
    return $groups
}

# Spare gates and ties are kept from repair. The flops stay free of that mark, since the tree builder
# stops on a clock sink that is, and are held by their placement status alone.
proc fix_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        incr count
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_*_tie_low [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    return $count
}

# SPARE FLOPS ON THE TREE
# The spare flops are taken off the clock while the tree is built, since a hundred or so sinks
# spread over the level's rows on the root net gave the head's tree three more levels. Each then
# hangs on the leaf net of the nearest register of the same clock, which is the clock that its scan
# chain was stitched for, and shares that register's gate, if any.
proc clock_port_of {net} {
    global clock_port_cache
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists clock_port_cache($name)]} {
            set port $clock_port_cache($name)
            break
        }
        lappend seen $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set port ""
            break
        }
        set cell [$driver getInst]
        set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$net eq "NULL"} {
        set port ""
    }
    foreach name $seen {
        set clock_port_cache($name) $port
    }
    return $port
}

proc detach_spare_flops {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_g*_flop_* [$inst getName]]} {
            set pin [$inst findITerm CLK]
            set port [clock_port_of [$pin getNet]]
            if {$port eq ""} {
                error "[$inst getName] has no clock before the tree"
            }
            $pin disconnect
            lappend pins [list $pin $port]
        }
    }
    puts "[llength $pins] spare flops off the clock"
    return $pins
}

# A leaf that a level's balance chain drives was timed for the registers on it, which are often
# port registers with narrow windows, so no spare flop joins it. A spare flop farther than the reach
# from its register would put a long wire on that register's leaf and slow its edge, so where a level
# gives a reach its group takes a clock buffer of its own halfway between the register and the group.
# The leaf then carries half the run, and the buffer's half is short enough for a sharp edge at the
# spare flops; with the buffer beside the register, the farthest ones read 60.7 ps at TT.
proc balanced_leaf {net} {
    if {![info exists ::spare_clock_skip]} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    foreach pattern [concat $::spare_clock_skip $::spare_clock_skip_masters] {
        if {[string match $pattern [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    foreach pattern $::spare_clock_skip {
        if {[string match $pattern [[$driver getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# A spare flop that a port reaches, such as the head of a scan chain from a scan input, is a port
# register, which must stand within the port skew limit of the mean arrival. A buffer of its own
# puts it a buffer's delay after its register (49 ps at SS for the head of a top chain), so it
# takes none, however far it stands, and hangs on its register's leaf.
proc port_reached {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set next "NULL"
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} continue
            if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                set next [[$cell findITerm A] getNet]
            } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
                set next [[$cell findITerm Y] getNet]
            }
        }
        set net $next
    }
    return 0
}

proc port_spare {inst} {
    foreach name {SI D QN} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [port_reached $iterm]} {
            return 1
        }
    }
    return 0
}

proc hang_spare_flops {pins} {
    array unset ::clock_port_cache
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [balanced_leaf $net]} continue
        lappend registers [list {*}[$inst getLocation] $net [clock_port_of $net]]
    }
    set block [ord::get_db_block]
    set reach [expr {[info exists ::spare_clock_reach] ? round($::spare_clock_reach * [$block getDbUnitsPerMicron]) : -1}]
    set feeds [dict create]
    foreach entry $pins {
        lassign $entry pin port
        lassign [[$pin getInst] getLocation] x y
        set best ""
        foreach register $registers {
            lassign $register rx ry net register_port
            if {$register_port ne $port} continue
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net $rx $ry]
            }
        }
        if {$best eq ""} {
            error "no register on $port for [[$pin getInst] getName]"
        }
        lassign $best distance net rx ry
        if {$reach >= 0 && $distance > $reach && [port_spare [$pin getInst]]} {
            puts "[[$pin getInst] getName] is reached from a port and hangs on its register's leaf"
        } elseif {$reach >= 0 && $distance > $reach} {
            regexp {^spare_(g[0-9]+)_} [[$pin getInst] getName] -> group
            if {![dict exists $feeds $group]} {
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_clock_buffer] clock_spare_$group]
                set feed [odb::dbNet_create $block clock_spare_${group}_net]
                $feed setSigType CLOCK
                $buffer setLocation [expr {($rx + $x) / 2}] [expr {($ry + $y) / 2}]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $feed
                dict set feeds $group $feed
            }
            set net [dict get $feeds $group]
        }
        $pin connect $net
    }
    puts "[llength $pins] spare flops hung on the leaves of their nearest registers of the same clock,\
        [dict size $feeds] groups through a buffer halfway to that register"
}
