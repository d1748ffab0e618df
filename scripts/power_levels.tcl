source flow/common.tcl

set power_level $::env(POWER_LEVEL)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set scope $::env(VCD_SCOPE)
set report_file $::env(POWER_REPORT)
set loads {full quarter idle}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set least_annotated 99.9                ;# percent of the pins that report_activity_annotation counts

proc fail {message} {
    global power_level
    puts "FAIL power-levels $power_level: $message"
    exit 1
}

foreach load $loads {
    set vcd($load) $::env([string toupper $load]_VCD)
}
foreach file [list $netlist $spef constraints/$power_level.func.sdc $vcd(full) $vcd(quarter) $vcd(idle)] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# DESIGN
# The top is read with the partitions as their abstract, which carries no power, so each level
# counts only its own cells. The partition is read once and takes the activity of each copy in turn.
if {$power_level eq "mfib"} {
    set hardened_libraries $::env(HARDENED_LIBRARIES)
    set copies [list {}]
} else {
    set hardened_libraries {}
    set copies $banks
}
read_timing_views TT
read_verilog $netlist
link_design $power_level
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$power_level.func.sdc
set_propagated_clock [all_clocks]

# POWER
set all_pins [get_pins -hierarchical * -filter "is_hierarchical == false"]
set report [open $report_file w]
puts $report "load\tcopy\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach load $loads {
    foreach copy $copies {
        set copy_scope [expr {$copy eq "" ? $scope : "$scope/$copy"}]
        set name [expr {$copy eq "" ? $power_level : $copy}]
        unset_power_activity -pins $all_pins -input_ports [all_inputs]
        if {[catch {read_vcd -scope $copy_scope $vcd($load)} message]} {
            fail "$vcd($load) could not be read under $copy_scope: $message"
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
        if {$counted == 0 || 100.0 * $annotated / $counted < $least_annotated} {
            fail "the $load dump annotates $annotated of $counted pins of $name"
        }

        utl::redirectStringBegin
        report_power -digits 4
        set text [utl::redirectStringEnd]
        set found {}
        foreach line [split $text \n] {
            if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$} $line -> group internal switching leakage total]
                && [string is double -strict $total]} {
                lappend found $group
                puts $report [join [list $load $name $group {*}[lmap value [list $internal $switching $leakage $total] \
                    {format %.4f [expr {1e3 * $value}]}]] \t]
            }
        }
        foreach group {Sequential Combinational Clock Macro Total} {
            if {$group ni $found} {
                fail "no $group line in the power report of $name at the $load load"
            }
        }
        puts "$load $name: [llength $found] groups"
    }
}
close $report
