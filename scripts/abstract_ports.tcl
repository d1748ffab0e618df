source flow/common.tcl

set model $::env(PORT_MODEL)
set corner $::env(VIEW_CORNER)
set view_name [dict get {SS slow TT typical FF fast} $corner]
set report_file $::env(PORT_REPORT)
set ports $::env(PORT_LIST)
set top_netlist $build_dir/final.v
file mkdir [file dirname $report_file]

# DESIGN
# The routed top reads its partitions at the same corner. The abstract stands alone in a shell
# netlist that has the top's ports and one instance of the abstract's cell.
if {[info exists ::env(HARDENED_LIBRARIES)]} {
    set hardened_libraries $::env(HARDENED_LIBRARIES)
}
set hardened_libraries [lmap view $hardened_libraries {regsub {_slow\.lib$} $view _$view_name.lib}]
if {$model eq "routed"} {
    read_timing_views $corner
    read_db $build_dir/final.odb
    read_spef $build_dir/final.spef
} else {
    set hardened_libraries [list $::env(ABSTRACT_DIR)/${level}_$view_name.lib]
    read_timing_views $corner
    set netlist [open $top_netlist]
    set declarations {}
    while {[gets $netlist line] >= 0 && ![regexp "^module $level\\M" $line]} {}
    while {[gets $netlist line] >= 0 && ![string match {*);} $line]} {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction $range $name]
        } elseif {[regexp {^\s*(wire|assign|\w+\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $netlist
    if {![llength $declarations]} {
        error "no port declarations in $top_netlist"
    }
    set shell_file [file rootname $report_file].shell.v
    set shell [open $shell_file w]
    puts $shell "module ${level}_shell ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
    foreach entry $declarations {
        lassign $entry direction range name
        puts $shell "  $direction $range$name;"
    }
    puts $shell "  $level u_abstract ([join [lmap entry $declarations {format .%s(%s) [lindex $entry 2] [lindex $entry 2]}] {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $shell_file
    link_design ${level}_shell
}

# Both models take the port budgets from the clock ports, since the abstract has no registers
# whose mean arrival could stand in.
set ::clock_tree_built 0
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# INSERTION DELAY
# The mean clock arrival at the registers, as the constraints' helper reads it once the tree
# counts as built, goes first in the routed report.
set report [open $report_file w]
if {$model eq "routed"} {
    set ::clock_tree_built 1
    foreach clock {clk pclk} {
        puts $report [format "LATENCY %s %.1f" $clock [mean_clock_arrival $clock]]
    }
    set ::clock_tree_built 0
}

# PORT PATHS
foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        puts $report "PATH $port $delay"
        utl::redirectStringBegin
        report_checks $side [get_ports $port] -path_delay $delay -digits 1
        puts $report [utl::redirectStringEnd]
    }
}
close $report
