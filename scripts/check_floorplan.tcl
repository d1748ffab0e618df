source flow/common.tcl
read_db $::env(CHECK_DB)

# TARGETS
# The partition is judged placed and stitched, the top at its floorplan, where its outline and pins
# are set. Each level is held only to the targets that it lists.
set targets {
    mfib_bank {
        utilization {50.0 62.0}
        pin_edges bottom
        clock_offset 5.0
        top_layer M6
        chains 2
        chain_spread 1
        min_channel 10.0
    }
    mfib {
        aspect {8.0 1.0}
        pin_edges {left right}
        top_layer M7
    }
}
set level_targets [dict get $targets $level]
dict with level_targets {}

proc wanted {target} {
    global level_targets
    dict exists $level_targets $target
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc level_of {layer} {
    [[[ord::get_db] getTech] findLayer $layer] getRoutingLevel
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# OUTLINE
# The die's length over its height, against the slot's ratio.
if {[wanted aspect]} {
    lassign $aspect ratio tolerance
    set measured [expr {double([$die dx]) / [$die dy]}]
    set deviation [expr {100.0 * abs($measured / $ratio - 1.0)}]
    verdict aspect [expr {$deviation <= $tolerance}] [format "%.3f x %.3f um, %.3f:1, %.2f%% from %.0f:1 (at most %.1f%%)" \
        [um [$die dx]] [um [$die dy]] $measured $deviation $ratio $tolerance]
}

# UTILIZATION
# Cells, taps and macros over the core, as the placement is judged at sign-off.
if {[wanted utilization]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set used [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    lassign $utilization low high
    verdict utilization [expr {$used >= $low && $used <= $high}] [format "%.1f%% (target %.0f to %.0f%%)" $used $low $high]
}

# KEEP-OUTS
# No standard cell may sit in a macro's halo, nor in a gap between two macros.
if {[wanted min_channel]} {
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set halo [expr {round($macro_halo * $dbu)}]
            set keepout [$macro getBBox]
            if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
                && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    verdict keepouts [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

    # Every gap between the backs of two pairs needs a hard blockage, and every channel mouth a partial one.
    proc covered {lx ux y hard} {
        foreach blockage [[ord::get_db_block] getBlockages] {
            set box [$blockage getBBox]
            set density [$blockage getMaxDensity]
            if {($hard ? $density == 0 : $density > 0) && [$box xMin] <= $lx && [$box xMax] >= $ux
                    && [$box yMin] <= $y && [$box yMax] >= $y} {
                return 1
            }
        }
        return 0
    }

    set tables [lmap entry [lsort -integer -index 0 [lmap macro [instances_of $table_master] {
        list [[$macro getBBox] xMin] $macro
    }]] {lindex $entry 1}]
    set uncovered {}
    foreach {left right} $tables {
        set box [$left getBBox]
        set mouth_y [expr {[$box yMin] + round($dbu)}]
        set lx [expr {[$box xMax] + round(($macro_halo + 1.0) * $dbu)}]
        set ux [expr {[[$right getBBox] xMin] - round(($macro_halo + 1.0) * $dbu)}]
        if {![covered $lx $ux $mouth_y 0]} {
            lappend uncovered "mouth after [$left getName]"
        }
    }
    foreach {before after} [lrange $tables 1 end-1] {
        set y [expr {([[$before getBBox] yMin] + [[$before getBBox] yMax]) / 2}]
        if {![covered [[$before getBBox] xMax] [[$after getBBox] xMin] $y 1]} {
            lappend uncovered "back gap after [$before getName]"
        }
    }
    verdict blockages [expr {[llength $uncovered] == 0}] \
        "[llength [$block getBlockages]] placement blockages [lrange $uncovered 0 1]"
}

# PIN SIDES
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set edge [expr {[$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == [$die yMax] ? "top" :
            [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "inside"}]
        if {$edge ni $pin_edges} {
            lappend misplaced "[$bterm getName] ($edge)"
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] signal pins off the [join $pin_edges { and }] edge[expr {[llength $pin_edges] > 1 ? "s" : ""}] [lrange $misplaced 0 2]"

if {[wanted clock_offset]} {
    set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
    set offset [expr {abs([um [expr {[$clock_box xMin] + [$clock_box xMax] - [$die xMin] - [$die xMax]}]] / 2.0)}]
    verdict clock_pin [expr {$offset <= $clock_offset}] [format "%.2f um from the middle of the edge" $offset]
}

# MACRO ORIENTATION
# Each table macro's pins face a channel of at least min_channel whose other side is the pin
# edge of its pair mate. The register file's pins must face a free channel too.
if {[wanted min_channel]} {
    proc pin_side {macro} {
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set box [$iterm getBBox]
            set bbox [$macro getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            return [expr {$x - [$bbox xMin] < [$bbox xMax] - $x ? "west" : "east"}]
        }
    }

    set faults {}
    foreach {left right} $tables {
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
            lappend faults "[$left getName] and [$right getName] face [pin_side $left] and [pin_side $right]"
        } elseif {$gap < $min_channel} {
            lappend faults "channel of [format %.1f $gap] um at [$left getName]"
        }
        if {[[$left getBBox] yMax] != [[$right getBBox] yMax]} {
            lappend faults "[$left getName] and [$right getName] are not in one row"
        }
    }
    foreach macro [instances_of $aging_master] {
        set box [$macro getBBox]
        set side [pin_side $macro]
        foreach other $macros {
            if {$other eq $macro} continue
            set near [$other getBBox]
            if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
            set gap [expr {$side eq "west" ? [$box xMin] - [$near xMax] : [$near xMin] - [$box xMax]}]
            if {$gap >= 0 && [um $gap] < $aging_channel - 0.1} {
                lappend faults "[$macro getName] faces [$other getName] at [format %.1f [um $gap]] um"
            }
        }
    }
    verdict macro_orientation [expr {[llength $faults] == 0}] \
        "[expr {[llength $tables] / 2}] mirrored pairs [lrange $faults 0 1]"
}

# ROUTING LAYERS
set top [level_of $top_layer]
lassign [split $signal_layers -] bottom_signal top_signal
set settings [expr {[level_of $top_signal] <= $top && [level_of [lindex [split $clock_layers -] 1]] <= $top}]
set detail "signal $signal_layers, clock $clock_layers"
if {[info exists grid_pin_layer]} {
    set settings [expr {$settings && [level_of $grid_pin_layer] <= $top}]
    append detail ", grid pins $grid_pin_layer"
}
verdict layer_settings $settings "$detail (top $top_layer)"

set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$wire getBlockVia] getTopLayer]}]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}
verdict layers_used [expr {[llength $high] == 0}] "[llength $high] shapes above $top_layer [lrange $high 0 2]"

# CHAINS
# Each chain is followed from its scan_in port through SI and QN to its scan_out port.
if {[wanted chains]} {
    set flops [instances_of SDFH*]
    set seen [dict create]
    set lengths {}
    set faults {}
    foreach chain $scan_chains {
        lassign $chain scan_in scan_out
        set net [[$block findBTerm $scan_in] getNet]
        set length 0
        set last ""
        while {$net ne "NULL"} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            if {[dict exists $seen [$next getName]]} {
                lappend faults "[$next getName] is on two chains or a loop"
                break
            }
            dict set seen [$next getName] 1
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        set out [[$block findBTerm $scan_out] getNet]
        if {$last eq "" || $out eq "NULL" || $out ne [[$last findITerm QN] getNet]} {
            lappend faults "$scan_in does not reach $scan_out"
        }
        foreach pattern $sync_first_stages {
            if {$last ne "" && [string match $pattern [$last getName]]} {
                lappend faults "$scan_out is driven by the synchronizer stage [$last getName]"
            }
        }
        lappend lengths $length
    }
    set unchained [expr {[llength $flops] - [dict size $seen]}]
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
    verdict chains [expr {[llength $scan_chains] == $chains && [llength $faults] == 0 && $unchained == 0
        && $spread <= $chain_spread}] \
        "[llength $scan_chains] chains of $lengths flops, $unchained unchained [lrange $faults 0 1]"

    set open_enable {}
    foreach flop $flops {
        if {[[$flop findITerm SE] getNet] eq "NULL"} {
            lappend open_enable [$flop getName]
        }
    }
    verdict scan_enable [expr {[llength $open_enable] == 0}] "[llength $open_enable] scan flops without SE"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
