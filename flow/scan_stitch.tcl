source flow/common.tcl
load_stage 5_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Input port that clocks a flop, traced back through clock gates, buffers and inverters.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set next [$cell findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_location {name} {
    global dbu
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Flops in serpentine bands: up one half of the group, down the other.
proc serpentine {flops band upward} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {($row % 2 == ($upward ? 0 : 1)) ? $x : -$x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along [$flop getName] $flop]
    }
    set sorted [lsort -real -index 1 [lsort -dictionary -index 2 $keyed]]
    return [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 3}]
}

proc first_stage {flop} {
    global sync_first_stages
    foreach pattern $sync_first_stages {
        if {[string match $pattern [$flop getName]]} {
            return 1
        }
    }
    return 0
}

# FLOPS BY CLOCK
set flops_by_clock {}
foreach flop [instances_of SDFH*] {
    dict lappend flops_by_clock [clock_source $flop] $flop
}
dict for {clock flops} $flops_by_clock {
    set served [llength [lsearch -all -index 2 $scan_chains $clock]]
    if {$served == 0} {
        error "[llength $flops] scan flops on clock '$clock' have no chain"
    }
}

# CHAINS
# The flops of a clock are split into equal groups by x, one group a chain, taken in the order of
# the chains' scan_in pins along the edge. Each chain starts at its scan_in pin, climbs one half
# of its group, comes back down the other and ends at its scan_out pin.
set chains {}
dict for {clock flops} $flops_by_clock {
    set members [lmap chain $scan_chains {expr {[lindex $chain 2] eq $clock ? $chain : [continue]}}]
    set members [lsort -real -index 3 [lmap chain $members {
        list {*}$chain [lindex [port_location [lindex $chain 0]] 0]
    }]]
    set by_x [lmap flop $flops {list [lindex [centre $flop] 0] [$flop getName] $flop}]
    set by_x [lmap entry [lsort -real -index 0 [lsort -dictionary -index 1 $by_x]] {lindex $entry 2}]
    set count [llength $members]
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set group [lrange $by_x $first $last]
        lassign [lindex $members $index] scan_in scan_out
        set xs [lsort -real [lmap flop $group {lindex [centre $flop] 0}]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set low {}
        set high {}
        foreach flop $group {
            if {[lindex [centre $flop] 0] < $middle} { lappend low $flop } else { lappend high $flop }
        }
        if {[lindex [port_location $scan_in] 0] > [lindex [port_location $scan_out] 0]} {
            lassign [list $high $low] low high
        }
        set order [concat [serpentine $low $scan_band 1] [serpentine $high $scan_band 0]]

        # A chain must not end on the first stage of a synchronizer: the last other flop goes to the end.
        set keep [llength $order]
        while {$keep > 0 && [first_stage [lindex $order $keep-1]]} {
            incr keep -1
        }
        if {$keep == 0} {
            error "$scan_in has only synchronizer stages"
        }
        set order [concat [lreplace $order $keep-1 $keep-1] [list [lindex $order $keep-1]]]
        lappend chains [list $scan_in $scan_out $order]
    }
}

# STITCHING
# SDFH has only QN, so every stage inverts the shifted data.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. The port is moved to the last flop's QN, and the tie cells
# and buffers that drove it are removed once nothing reads them.
proc release_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
    }
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} continue
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        odb::dbNet_destroy $net
        foreach driver $drivers {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
    }
}

set report [open $report_dir/6_scan_stitch.txt w]
puts $report [format "%-12s %-12s %6s %10s  %s" scan_in scan_out flops wire_um "first .. last"]
foreach chain $chains {
    lassign $chain scan_in scan_out order
    set previous [port_net $scan_in]
    set wire 0.0
    lassign [port_location $scan_in] last_x last_y
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        lassign [centre $flop] x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
    }
    release_output $scan_out
    [[ord::get_db_block] findBTerm $scan_out] connect $previous
    lassign [port_location $scan_out] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    puts $report [format "%-12s %-12s %6d %10.0f  %s .. %s" $scan_in $scan_out [llength $order] $wire \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# RESULTS
check_constrained 6_scan_stitch
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/6_scan_stitch_slack.txt
report_tns -digits 1 >> $report_dir/6_scan_stitch_slack.txt
save_stage 6_scan_stitch
write_verilog -remove_cells {TAPCELL*} $build_dir/6_scan_stitch.v
