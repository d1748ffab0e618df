source flow/common.tcl

# DESIGN
set hardened_libraries {}
read_timing_views TT
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $level
read_spef $::env(TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $::env(BANK_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# Every cell reached from the clock port through buffers, inverters and clock gates, with its driver.
set block [ord::get_db_block]
set file [open $report_dir/clock_network.txt w]
set nets [list [list [$block findNet clk] -]]
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets pair]
    lassign $pair net parent
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set output ""
        if {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set kind gate
            set output GCLK
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set kind buffer
            set output Y
        } else {
            set kind sink
        }
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        puts $file "$name $master $kind $parent"
        if {$output ne ""} {
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend nets [list $next $name]
            }
        }
    }
}
close $file
if {[dict size $seen] == 0} {
    puts "FAIL clock-power: no cell on the clock net"
    exit 1
}

# POWER BY INSTANCE
set all_pins [get_pins -hierarchical * -filter "is_hierarchical == false"]
set insts [get_cells -hierarchical * -filter "is_hierarchical == false"]
set corner [sta::cmd_corner]
foreach load {full quarter idle} {
    unset_power_activity -pins $all_pins -input_ports [all_inputs]
    read_vcd -scope $::env(VCD_SCOPE) $::env([string toupper $load]_VCD)
    set file [open $report_dir/instance_power_$load.txt w]
    foreach inst $insts {
        lassign [sta::instance_power $inst $corner] internal switching leakage
        puts $file "[get_full_name $inst] [get_property [get_lib_cells -of $inst] name] $internal $switching $leakage"
    }
    close $file
}
