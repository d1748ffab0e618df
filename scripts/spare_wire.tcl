set platform $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
set reach [expr {[info exists ::env(REACH)] ? $::env(REACH) : 45.0}]  ;# um, the spares check's reach
set segments 10
set period 840.0
file mkdir $out_dir

# SIGNAL WIRE
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> resistance capacitance]} {
    puts "FAIL spare-wire: no signal wire in $platform/setRC.tcl"
    exit 1
}

# PATH
# A spare NAND2 between two registers, the other input held high. The register QN and the gate
# output each get the reach of wire or none.
set netlist $out_dir/spare_wire.v
set file [open $netlist w]
puts $file "module spare_wire (clk, b, se, si);
input clk, b, se, si;
wire source, result, loop;
SDFHx1_ASAP7_75t_R launch (.CLK(clk), .D(loop), .SE(se), .SI(si), .QN(source));
NAND2x1_ASAP7_75t_L spare (.A(source), .B(b), .Y(result));
SDFHx1_ASAP7_75t_R capture (.CLK(clk), .D(result), .SE(se), .SI(si), .QN(loop));
endmodule"
close $file

proc wire_net {name driver load length} {
    global resistance capacitance segments
    set nodes [list $driver]
    for {set i 1} {$i < $segments} {incr i} {
        lappend nodes $name:$i
    }
    lappend nodes $load
    set step_r [expr {$resistance * $length / $segments}]
    set step_c [expr {$capacitance * $length / $segments}]
    set lines [list "*D_NET $name [format %.5f [expr {$capacitance * $length}]]" *CONN "*I $driver O" "*I $load I" *CAP]
    set last [expr {[llength $nodes] - 1}]
    for {set i 0} {$i <= $last} {incr i} {
        set share [expr {$i == 0 || $i == $last ? 0.5 : 1.0}]
        lappend lines "[expr {$i + 1}] [lindex $nodes $i] [format %.6f [expr {$share * $step_c}]]"
    }
    lappend lines *RES
    for {set i 0} {$i < $last} {incr i} {
        lappend lines "[expr {$i + 1}] [lindex $nodes $i] [lindex $nodes [expr {$i + 1}]] [format %.6f $step_r]"
    }
    lappend lines *END ""
    return [join $lines \n]
}

proc write_spef {path source_length output_length} {
    set file [open $path w]
    puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_wire\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $file "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $file "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    puts $file [wire_net source launch:QN spare:A $source_length]
    puts $file [wire_net result spare:Y capture:D $output_length]
    close $file
}

# TIMING AT SS
foreach library {SEQ_RVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
}
read_verilog $netlist
link_design spare_wire
create_clock -name clk -period $period [get_ports clk]
set_input_transition 20 [all_inputs]
set_case_analysis 0 [get_ports se]
set_case_analysis 1 [get_ports b]

set report [open $out_dir/spare_wire.txt w]
puts $report [format "%-22s %10s %10s %10s %10s" wire arrival_ps setup_ps slack_ps lost_ps]
set base ""
foreach {label source_length output_length} [list none 0.0 0.0 "register to spare" $reach 0.0 \
        "spare to register" 0.0 $reach "both sides" $reach $reach] {
    write_spef $out_dir/spare_wire.spef $source_length $output_length
    read_spef $out_dir/spare_wire.spef
    set path [find_timing_paths -from [get_pins launch/CLK] -to [get_pins capture/D] -path_delay max]
    if {[llength $path] != 1} {
        puts "FAIL spare-wire: no path for $label"
        exit 1
    }
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    set slack [sta::time_sta_ui [$path slack]]
    set setup [expr {$period - $slack - $arrival}]
    if {$base eq ""} {
        set base $slack
    }
    puts $report [format "%-22s %10.1f %10.1f %10.1f %10.1f" $label $arrival $setup $slack [expr {$base - $slack}]]
}
close $report
puts [exec cat $out_dir/spare_wire.txt]
puts "spare-wire: [format %.1f $reach] um of wire at [format %.1f [expr {$resistance * 1000}]] ohm/um and [format %.3f $capacitance] fF/um"
