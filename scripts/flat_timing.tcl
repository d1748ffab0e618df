source flow/common.tcl

# INPUTS
# The partitions are read as their routed netlists, so their timing views stay out.
set hardened_libraries {}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set bank_netlist $::env(BANK_NETLIST)
set bank_spef $::env(BANK_SPEF)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef constraints/$level.$mode.sdc] {
    if {![file exists $file]} {
        puts "FAIL flat-timing $level $mode $corner: $file is missing"
        exit 1
    }
}
if {![dict exists {slow SS fast FF} $corner]} {
    puts "FAIL flat-timing $level $mode: no corner named $corner"
    exit 1
}

# DESIGN
# Each corner is timed in a session of its own, as sign-off times it, so that every port budget
# takes the register nearest the mean arrival of this corner alone.
read_timing_views [dict get {slow SS fast FF} $corner]
read_verilog $bank_netlist
read_verilog $top_netlist
link_design $level
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
proc read_parasitics {} {
    global top_spef bank_spef banks
    read_spef $top_spef
    foreach bank $banks {
        read_spef -path $bank $bank_spef
    }
}
read_parasitics
report_parasitic_annotation

# UNANNOTATED DRIVERS
# A driver may lack parasitics only when its net has no load, as an open carry output of a full
# adder does. A driver with a load and no parasitics, or with some of them, would be timed with
# its pin capacitance alone, so it fails the check.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set listed [dict create]
set found [dict create]
set kind ""
foreach line [split [string trim $annotation] \n] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set found $kind $count
        dict set listed $kind {}
    } elseif {$kind ne "" && [regexp {^ +(\S+)$} $line -> name]} {
        dict lappend listed $kind $name
    } elseif {[string trim $line] ne ""} {
        puts "FAIL flat-timing $level $mode $corner: unread line in the annotation report: $line"
        exit 1
    }
}
foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $found $kind] || [dict get $found $kind] != [llength [dict get $listed $kind]]} {
        puts "FAIL flat-timing $level $mode $corner: the annotation report does not list its $kind drivers"
        exit 1
    }
}

proc load_count {pin} {
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        incr loads [[$iterator next] is_load]
    }
    $iterator finish
    return $loads
}

set loaded {}
set unloaded [dict create]
dict for {kind names} $listed {
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            puts "FAIL flat-timing $level $mode $corner: the annotation report names $name, which is not a pin"
            exit 1
        }
        set cell_pin [get_property [$pin instance] ref_name]/[$pin port_name]
        if {$kind eq "unannotated" && [load_count $pin] == 0} {
            dict lappend unloaded $cell_pin $name
        } else {
            lappend loaded "$name ($cell_pin, $kind, [load_count $pin] loads)"
        }
    }
}
set allowed 0
set file [open $report_dir/flat_${mode}_${corner}_unannotated.txt w]
dict for {cell_pin names} $unloaded {
    incr allowed [llength $names]
    puts [format "no load, allowed: %5d %s, such as %s" [llength $names] $cell_pin [lindex $names 0]]
    foreach name $names {
        puts $file "no load, allowed: $name ($cell_pin)"
    }
}
foreach line $loaded {
    puts "loaded, no parasitics: $line"
    puts $file "loaded, no parasitics: $line"
}
close $file
puts "[expr {$allowed + [llength $loaded]}] drivers without full parasitics, $allowed without a load,\
    [llength $loaded] with loads"

# PORT BUDGETS
# Sign-off times the top with the partitions as blocks, so the mean clock arrival that the port
# budgets count from is that of the top's own registers. Here the partitions' registers would
# outnumber them and put the reference register inside a partition, 83 ps early at FF. The cells
# that take the clock into each partition are cut off while the constraints are read with the
# tree built, and joined again before timing.
set entry_cells {}
foreach bank $banks {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/clk]] {
        if {[get_property $pin direction] eq "input" && [get_full_name [$pin instance]] ne $bank} {
            lappend entry_cells [$pin instance]
        }
    }
}
if {[llength $entry_cells] < [llength $banks]} {
    puts "FAIL flat-timing $level $mode $corner: the clock entry of the partitions was not found"
    exit 1
}
set_disable_timing $entry_cells
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set reference [get_full_name [lindex [at_mean_arrival clk] 3]]
unset_disable_timing $entry_cells
if {[lsearch -glob $banks [lindex [split $reference /] 0]] >= 0} {
    puts "FAIL flat-timing $level $mode $corner: the port budgets count from $reference, inside a partition"
    exit 1
}
read_parasitics

# SLACK
set failed 0
set results {}
foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set check [dict get {max setup min hold} $side]
    lappend results [format "%s %.1f ps (TNS %.1f)" $check $worst $total]
    if {$worst < 0} {
        set failed 1
    }
    report_checks -path_delay $side -group_path_count 3 -digits 1 > $report_dir/flat_${mode}_${corner}_${check}.txt
}
if {[llength $loaded]} {
    set failed 1
    lappend results "[llength $loaded] loaded drivers without parasitics"
}
puts "[expr {$failed ? "FAIL" : "PASS"}] flat-timing $level $mode $corner: [join $results {, }], budgets from $reference"
exit $failed
