source flow/common.tcl
source flow/corners.tcl

# INPUTS
# The partitions are read as their routed netlists, so their timing views stay out.
set hardened_libraries {}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set bank_netlist $::env(BANK_NETLIST)
set bank_spef $::env(BANK_SPEF)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef constraints/$level.$mode.sdc] {
    if {![file exists $file]} {
        puts "FAIL flat-timing $level $mode: $file is missing"
        exit 1
    }
}

# DESIGN
read_corner_views
read_verilog $bank_netlist
read_verilog $top_netlist
link_design $level
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
foreach corner {slow fast} {
    read_spef -corner $corner $top_spef
    foreach bank $banks {
        read_spef -corner $corner -path $bank $bank_spef
    }
}
report_parasitic_annotation

# The port budgets count from the registers' mean clock arrival, which the constraints find only
# once they know that the tree is built, so they are read again with the wires in place.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $top_spef
    foreach bank $banks {
        read_spef -corner $corner -path $bank $bank_spef
    }
}

# SLACK
set failed 0
set results {}
foreach corner {slow fast} {
    foreach side {max min} {
        set scene [sta::find_corner $corner]
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        set check [dict get {max setup min hold} $side]
        lappend results [format "%s %s %.1f ps (TNS %.1f)" $corner $check $worst $total]
        if {$worst < 0} {
            set failed 1
        }
        report_checks -path_delay $side -corner $corner -group_path_count 3 -digits 1 \
            > $report_dir/flat_${mode}_${corner}_${check}.txt
    }
}
puts "[expr {$failed ? "FAIL" : "PASS"}] flat-timing $level $mode: [join $results {, }]"
exit $failed
