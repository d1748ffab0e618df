source flow/common.tcl

# INPUTS
# The partitions are read as their routed netlists, so their timing views stay out.
set hardened_libraries {}
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set bank_netlist $::env(BANK_NETLIST)
set bank_spef $::env(BANK_SPEF)
set scope $::env(VCD_SCOPE)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set loads {full quarter idle}
set limits {quarter 40.0 idle 15.0}     ;# percent of full load
set least_annotated 99.9                ;# percent of the pins that report_activity_annotation counts

proc fail {message} {
    global level
    puts "FAIL power-ratios $level: $message"
    exit 1
}

foreach load $loads {
    set vcd($load) $::env([string toupper $load]_VCD)
}
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef constraints/$level.func.sdc \
        $vcd(full) $vcd(quarter) $vcd(idle)] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# DESIGN
read_timing_views TT
read_verilog $bank_netlist
read_verilog $top_netlist
link_design $level

# PARASITICS
read_spef $top_spef
foreach bank $banks {
    read_spef -path $bank $bank_spef
}
report_parasitic_annotation

# The port budgets count from the registers' mean clock arrival, which needs the wires in place.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# POWER
# Every load starts from a design without activity, so that a dump that names too few pins cannot
# borrow those of the load before it.
set all_pins [get_pins -hierarchical * -filter "is_hierarchical == false"]
foreach load $loads {
    unset_power_activity -pins $all_pins -input_ports [all_inputs]
    if {[catch {read_vcd -scope $scope $vcd($load)} message]} {
        fail "$vcd($load) could not be read: $message"
    }

    utl::redirectStringBegin
    report_activity_annotation
    set annotation [utl::redirectStringEnd]
    set counted 0
    set annotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
            incr counted $count
            if {$source eq "vcd"} {
                set annotated $count
            }
        }
    }
    if {$counted == 0} {
        fail "no pin count in the annotation report of the $load load"
    }
    set share [expr {100.0 * $annotated / $counted}]
    if {$share < $least_annotated} {
        fail [format "the %s load's dump annotates %.1f%% of %d pins, under %.1f%%" $load $share $counted \
            $least_annotated]
    }

    utl::redirectStringBegin
    report_power -digits 4
    set report [utl::redirectStringEnd]
    set file [open $report_dir/power_$load.txt w]
    puts $file $report
    close $file
    set groups {}
    foreach line [split $report \n] {
        if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$} $line -> group internal switching leakage total]
            && [string is double -strict $total]} {
            dict set groups $group $total
        }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $groups $group]} {
            fail "no $group line in the power report of the $load load"
        }
    }

    # Standard cells are the whole design less the SRAM macros.
    set cells($load) [expr {1e3 * ([dict get $groups Total] - [dict get $groups Macro])}]
    puts [format "%-8s standard cells %7.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW,\
        %.1f%% of %d pins from the dump" $load $cells($load) [expr {1e3 * [dict get $groups Sequential]}] \
        [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}] \
        [expr {1e3 * [dict get $groups Macro]}] $share $counted]
}

# RATIOS
if {$cells(full) <= 0} {
    fail "no standard-cell power at full load"
}
set failed 0
set results [list [format "full %.2f mW" $cells(full)]]
foreach load {quarter idle} {
    set ratio [expr {100.0 * $cells($load) / $cells(full)}]
    set limit [dict get $limits $load]
    lappend results [format "%s %.2f mW, %.1f%% of full (limit %.0f%%)" $load $cells($load) $ratio $limit]
    if {$ratio > $limit} {
        set failed 1
    }
}
puts "[expr {$failed ? "FAIL" : "PASS"}] power-ratios $level: [join $results {, }]"
exit $failed
