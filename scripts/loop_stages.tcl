source flow/common.tcl

# INPUTS
# LOOP_VIEW is partition (mfib_bank alone), top (mfib with the partition's timing view) or flat
# (both routed netlists, each partition with its own parasitics).
set view $::env(LOOP_VIEW)
set banks {0 1 2 3}
if {$view eq "flat"} {
    set hardened_libraries {}
    set top_netlist $::env(TOP_NETLIST)
    set top_spef $::env(TOP_SPEF)
    set bank_netlist $::env(BANK_NETLIST)
    set bank_spef $::env(BANK_SPEF)
    set inputs [list $top_netlist $top_spef $bank_netlist $bank_spef]
} else {
    set inputs [list $build_dir/final.odb $build_dir/final.spef]
}
foreach file [concat $inputs constraints/$level.func.sdc] {
    if {![file exists $file]} {
        puts "FAIL loop-stages $view: $file is missing"
        exit 1
    }
}

# DESIGN
read_timing_views SS
if {$view eq "flat"} {
    read_verilog $bank_netlist
    read_verilog $top_netlist
    link_design $level
} else {
    read_db $build_dir/final.odb
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

if {$view eq "flat"} {
    read_spef $top_spef
    foreach bank $banks {
        read_spef -path u_bank$bank $bank_spef
    }
} else {
    read_spef $build_dir/final.spef
}
report_parasitic_annotation

# REGISTER GROUPS
# Instances are matched by regular expression on their full names, which hold the brackets of the
# RTL's generate blocks.
if {$view eq "partition"} {
    set leaves [get_cells *]
} else {
    set leaves [get_cells -hierarchical *]
}
set leaf_names [lmap cell $leaves {get_full_name $cell}]

proc cells_matching {expression} {
    global leaves leaf_names
    set found {}
    foreach cell $leaves name $leaf_names {
        if {[regexp "^(?:$expression)\$" $name]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        puts "FAIL loop-stages: no instance matches $expression"
        exit 1
    }
    return $found
}

proc ports_matching {pattern} {
    set found [get_ports $pattern]
    if {![llength $found]} {
        puts "FAIL loop-stages: no port matches $pattern"
        exit 1
    }
    return $found
}

# Input pins of a hardened block that match a pattern.
proc block_pins {block pattern} {
    set found [get_pins $block/$pattern]
    if {![llength $found]} {
        puts "FAIL loop-stages: no pin matches $block/$pattern"
        exit 1
    }
    return $found
}

# PATH FIGURES
# Locations come from the database, so the flat view, which has none, reports no lengths.
proc pin_location {pin} {
    if {[$pin is_top_level_port]} {
        set object [sta::sta_to_db_port [$pin port]]
        set box [[lindex [[lindex [$object getBPins] 0] getBoxes] 0] getBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

proc routed_length {net} {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        puts "FAIL loop-stages: net [get_full_name $net] has no routed wire"
        exit 1
    }
    return [$wire getLength]
}

file delete $report_dir/loop_stages_${view}_paths.txt
set results [open $report_dir/loop_stages_$view.tsv w]
puts $results [join {view stage bank start end slack_ps delay_ps clk_to_q_ps setup_ps cells buffers manhattan_um routed_um} \t]

proc stage_path {stage bank from to {through {}}} {
    global view results report_dir
    set range [list -from $from -to $to]
    if {[llength $through]} {
        lappend range -through $through
    }
    set ends [find_timing_paths -path_delay max {*}$range -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts "FAIL loop-stages $view: no path for $stage at bank $bank"
        exit 1
    }
    set end [lindex $ends 0]

    # The points run from the start pin, and the pins, read backward, hold the launch clock's tree
    # up to the start register's clock pin, whose arrival gives the clock-to-output delay.
    set points [$end points]
    set pins [lreverse [[$end path] pins]]
    set launch [lsearch -exact $pins [[lindex $points 0] pin]]
    if {$launch < 0} {
        puts "FAIL loop-stages $view: the start of $stage at bank $bank is not on its path"
        exit 1
    }
    set start_time [[lindex $points 0] arrival]
    set first_arc 0
    if {$launch > 0} {
        set clock_pin [lindex $pins [expr {$launch - 1}]]
        set clock_time [$clock_pin arrival rise max]
        set first_arc [expr {$start_time - $clock_time}]
        set start_time $clock_time
    }
    set pins [lrange $pins $launch end]
    set delay [expr {[$end data_arrival_time] - $start_time}]

    # Cells between the two registers, each counted at its output pin
    set first [lindex $pins 0]
    set start_cell [expr {[$first is_top_level_port] ? "" : [$first instance]}]
    set cells 0
    set buffers 0
    set nets {}
    foreach pin [lrange $pins 1 end-1] {
        if {![$pin is_driver] || [$pin instance] eq $start_cell} {
            continue
        }
        incr cells
        if {[regexp {^(BUF|HB)} [get_property [$pin instance] ref_name]]} {
            incr buffers
        }
    }
    foreach pin [lrange $pins 0 end-1] {
        if {[$pin is_driver]} {
            set net [$pin net]
            if {$net ne "NULL" && $net ni $nets} {
                lappend nets $net
            }
        }
    }

    set manhattan -
    set routed -
    if {$view ne "flat"} {
        lassign [pin_location [lindex $pins 0]] x0 y0
        lassign [pin_location [lindex $pins end]] x1 y1
        set manhattan [format %.1f [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
        set length 0
        foreach net $nets {
            incr length [routed_length $net]
        }
        set routed [format %.1f [ord::dbu_to_microns $length]]
    }

    set start [get_full_name [lindex $pins 0]]
    set finish [get_full_name [lindex $pins end]]
    set row [list $view $stage $bank $start $finish \
        [format %.1f [expr {[$end slack] * 1e12}]] [format %.1f [expr {$delay * 1e12}]] \
        [format %.1f [expr {$first_arc * 1e12}]] [format %.1f [expr {[$end margin] * 1e12}]] \
        $cells $buffers $manhattan $routed]
    puts $results [join $row \t]
    puts [join $row "  "]
    report_checks -path_delay max {*}$range -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 >> $report_dir/loop_stages_${view}_paths.txt
}

# PARTITION STAGES
# Names inside a partition, with the prefix of its instance in the flat view
set probe_inputs {in_(?!cfg|bist|wake|upd).*}
set table_macros {u_table\.g_way\[\d\]\.u_way\.u_sram\.u_macro}
set queue_entries {u_queue\..*}
set compare_registers {u_table\.g_way\[\d\]\.u_way\.[a-z_]+(\[\d+\])?\$_DFF_P_|u_result\.compare_.*|u_result\..*icg\.u_cell}
set output_registers {u_result\.resp_.*}
set update_inputs {in_upd_.*|u_update_icg\.u_cell}
set update_queue {u_update\..*}
set aging_macro {u_aging\.u_rf\.u_macro}
set match_registers {u_table\.g_way\[\d\]\.u_way\.(match|rpf_mismatch)\$_DFF_P_|u_result\.compare_.*}

proc partition_stages {bank prefix} {
    global view probe_inputs queue_entries table_macros compare_registers output_registers
    if {$view eq "partition"} {
        stage_path "bank input register" - [ports_matching probe_*] [cells_matching $probe_inputs]
    }
    stage_path "macro read" $bank [cells_matching $prefix$probe_inputs] [cells_matching $prefix$table_macros]
    stage_path "macro read (queue head)" $bank [cells_matching $prefix$queue_entries] [cells_matching $prefix$table_macros]
    stage_path "compare register" $bank [cells_matching $prefix$table_macros] [cells_matching $prefix$compare_registers]
    stage_path "bank output register" $bank [cells_matching $prefix$compare_registers] \
        [cells_matching $prefix$output_registers]
    if {$view eq "partition"} {
        stage_path "response port" - [cells_matching $output_registers] [ports_matching resp_*]
    }
}

# Update path of a partition: its queue and the aging memory's write port, off the probe loop
proc update_stages {bank prefix} {
    global view update_inputs update_queue aging_macro match_registers
    if {$view eq "partition"} {
        stage_path "update: input register" - [ports_matching {upd_valid upd_bucket* upd_way* upd_rpf_fail}] \
            [cells_matching $update_inputs]
    }
    stage_path "update: queue" $bank [cells_matching $prefix$update_inputs] [cells_matching $prefix$update_queue]
    stage_path "update: root gate" $bank [cells_matching ${prefix}in_upd_valid.*] [cells_matching ${prefix}u_root_icg\.u_cell]
    stage_path "update: aging write" $bank [cells_matching $prefix$update_queue] [cells_matching $prefix$aging_macro]
    stage_path "aging set" $bank [cells_matching $prefix$match_registers] [cells_matching $prefix$aging_macro]
    if {$view eq "partition"} {
        stage_path "update: credit port" - [cells_matching $update_queue] [ports_matching upd_credit]
    }
}

if {$view eq "partition"} {
    partition_stages - ""
    update_stages - ""
    close $results
    exit 0
}

# HEAD AND BAND STAGES
set decision_registers {u_sequencer\.(g_stage\[\d\]\..*|stage_valid\[\d\]\$_DFF_P_|staged\[\d+\]\$_DFF_P_|u_staged_icg\.u_cell|g_keys\[\d\]\.u_key_(low|high)\.u_macro)}

foreach bank $banks {
    set keys "u_sequencer\\.g_keys\\\[$bank\\\]\\.u_key_(low|high)\\.u_macro"
    set launch "u_sequencer\\.g_launch\\\[$bank\\\]\\..*"
    set relay "u_link\\.g_bank\\\[$bank\\\]\\.g_outbound_relay\\.u_probe_relay\\..*"
    set return "u_link\\.g_bank\\\[$bank\\\]\\.(response_head\\\[\\d+\\\]\\\$_DFF_P_|response_valid\\\$_DFF_P_|u_response_icg\\.u_cell)"
    set capture "u_sequencer\\.(g_capture\\\[$bank\\\]\\..*|capture_valid\\\[$bank\\\]\\\$_DFF_P_)"
    set capture_registers "u_sequencer\\.(g_capture\\\[$bank\\\]\\..*_q(\\\[\\d+\\\])?\\\$_DFF_P_|capture_valid\\\[$bank\\\]\\\$_DFF_P_)"

    stage_path "launch register (key read)" $bank [cells_matching $keys] [cells_matching $launch]
    stage_path "launch register (slot select)" $bank \
        [cells_matching {u_sequencer\.(g_stage\[\d\]\.slot_q\[\d\]\$_DFF_P_|stage_valid\[\d\]\$_DFF_P_|staged\[\d+\]\$_DFF_P_)}] \
        [cells_matching $launch]
    set sender [cells_matching $launch]
    if {$bank >= 2} {
        stage_path "outbound relay" $bank $sender [cells_matching $relay]
        set sender [cells_matching $relay]
    }
    if {$view eq "top"} {
        stage_path "bank input register" $bank $sender [block_pins u_bank$bank probe_*]
        stage_path "return register" $bank [get_cells u_bank$bank] [cells_matching $return] [block_pins u_bank$bank resp_*]
    } else {
        stage_path "bank input register" $bank $sender [cells_matching u_bank$bank/$probe_inputs]
        partition_stages $bank u_bank$bank/
        stage_path "return register" $bank [cells_matching u_bank$bank/$output_registers] [cells_matching $return]
    }
    stage_path "head capture" $bank [cells_matching $return] [cells_matching $capture]
    stage_path "decision" $bank [cells_matching $capture_registers] [cells_matching $decision_registers]
    stage_path "decision (key read address)" $bank [cells_matching $capture_registers] \
        [cells_matching {u_sequencer\.g_keys\[\d\]\.u_key_(low|high)\.u_macro}]

    # UPDATE PATH
    set update_register {u_sequencer\.update_.*|u_sequencer\.u_update_icg\.u_cell}
    set update_relay "u_link\\.g_bank\\\[$bank\\\]\\.g_outbound_relay\\.u_update_relay\\..*"
    set credit_return "u_link\\.g_bank\\\[$bank\\\]\\.update_credit.*"
    set sender [cells_matching $update_register]
    if {$bank >= 2} {
        stage_path "update: relay" $bank $sender [cells_matching $update_relay]
        set sender [cells_matching $update_relay]
    }
    if {$view eq "top"} {
        stage_path "update: bank input register" $bank $sender [block_pins u_bank$bank upd_*]
        stage_path "update: credit return" $bank [get_cells u_bank$bank] [cells_matching $credit_return] \
            [block_pins u_bank$bank upd_credit]
    } else {
        stage_path "update: bank input register" $bank $sender [cells_matching u_bank$bank/$update_inputs]
        update_stages $bank u_bank$bank/
        stage_path "update: credit return" $bank [cells_matching u_bank$bank/u_update\\.credit.*] \
            [cells_matching $credit_return]
    }
    stage_path "update: stop flag" $bank [cells_matching $credit_return] \
        [cells_matching {u_sequencer\.aging_(stop|credits).*}]
}
stage_path "update: update register" - [cells_matching {u_sequencer\.retire_.*|u_config\..*}] \
    [cells_matching {u_sequencer\.update_.*}]
stage_path "update: retire to stop flag" - [cells_matching {u_sequencer\..*}] \
    [cells_matching {u_sequencer\.aging_(stop|credits).*}]
close $results
exit 0
