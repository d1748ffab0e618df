#!/usr/bin/env tclsh
# Usage: eco_model.tcl SCRIPT NETLIST MODULE OUT.sv

if {[llength $argv] != 4} {
    puts stderr "usage: eco_model.tcl SCRIPT NETLIST MODULE OUT.sv"
    exit 2
}
lassign $argv script netlist module out

proc fail {message} {
    puts "FAIL eco model: $message"
    exit 1
}

foreach file [list $script $netlist] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# SPARE GROUP
# Kind, cell, input pins, output pin and the count that one group holds.
set kinds {
    INV   {INVx2_ASAP7_75t_L   {A}              Y  2}
    INV4  {INVx4_ASAP7_75t_L   {A}              Y  1}
    BUF   {BUFx2_ASAP7_75t_L   {A}              Y  1}
    BUF4  {BUFx4_ASAP7_75t_L   {A}              Y  1}
    NAND2 {NAND2x1_ASAP7_75t_L {A B}            Y  2}
    NOR2  {NOR2x1_ASAP7_75t_L  {A B}            Y  2}
    AOI21 {AOI21x1_ASAP7_75t_L {A1 A2 B}        Y  1}
    OAI21 {OAI21x1_ASAP7_75t_L {A1 A2 B}        Y  1}
    AO22  {AO22x1_ASAP7_75t_L  {A1 A2 B1 B2}    Y  1}
    XOR2  {XOR2x1_ASAP7_75t_L  {A B}            Y  1}
    FLOP  {SDFHx1_ASAP7_75t_R  {D}              QN 2}
}

# REGISTERS AND PORTS OF THE NETLIST
set registers [dict create]
set level_ports [dict create]
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*SDFH\S+\s+\\(\S+)\s} $line -> name]} {
        dict set registers $name 1
    } elseif {[regexp {^\s*(input|output)\s+(\[[^]]*\]\s*)?(\S+);} $line -> direction range name]} {
        dict set level_ports $name 1
    }
}
close $handle
if {[dict size $registers] == 0 || [dict size $level_ports] == 0} {
    fail "no scan registers or no ports in $netlist"
}

# SCRIPT COMMANDS
set nets {}
set cells {}
set connects {}
set references {}
set used [dict create]
set drivers [dict create]
set anchored 0

proc port_name {reference} {
    regsub -all {[^A-Za-z0-9]+} $reference _ name
    return [string trim $name _]
}

proc resolve {reference} {
    global registers level_ports nets references
    if {[regexp {^(d|qn):(.+)$} $reference -> side name]} {
        if {![dict exists $registers $name]} {
            fail "register $name is not in the netlist"
        }
    } elseif {[regexp {^port:(.+)$} $reference -> name]} {
        if {![dict exists $level_ports $name]} {
            fail "port $name is not in the netlist"
        }
    } elseif {[regexp {^net:(.+)$} $reference -> name]} {
        if {$name ni $nets} {
            fail "net $name is not declared"
        }
        return $name
    } else {
        fail "reference $reference is not d:, qn:, port: or net:"
    }
    if {$reference ni $references} {
        lappend references $reference
    }
    return [port_name $reference]
}

proc eco_anchor {args} {
    global registers anchored
    set register [lindex $args 0]
    if {[llength $args] == 2 && [string is double -strict $register] && [string is double -strict [lindex $args 1]]} {
        set anchored 1
        return
    }
    if {![dict exists $registers $register]} {
        fail "anchor $register is not in the netlist"
    }
    set anchored 1
}

proc eco_net {name} {
    global nets
    if {$name in $nets} {
        fail "net $name declared twice"
    }
    lappend nets $name
}

proc eco_cell {name kind pins} {
    global kinds cells used drivers anchored registers
    if {!$anchored} {
        fail "cell $name comes before any eco_anchor"
    }
    if {![dict exists $kinds $kind]} {
        fail "cell $name has an unknown kind $kind"
    }
    lassign [dict get $kinds $kind] cell inputs output
    # A spare flop's clock pin moves to the leaf of a register of the clock it needs. The model's
    # flops all run on the level's clock, so the pin only names a register that must exist.
    if {[dict exists $pins CLK]} {
        if {![regexp {^clk:(.+)$} [dict get $pins CLK] -> clock_register] || ![dict exists $registers $clock_register]} {
            fail "cell $name takes its clock from [dict get $pins CLK], which is not clk: of a register of the netlist"
        }
        set pins [dict remove $pins CLK]
    }
    set wanted [lsort [concat $inputs $output]]
    if {[lsort [dict keys $pins]] ne $wanted} {
        fail "cell $name lists pins [dict keys $pins], where $kind has $wanted"
    }
    set connections {}
    dict for {pin reference} $pins {
        set net [resolve $reference]
        if {$pin eq $output} {
            if {![string match net:* $reference]} {
                fail "cell $name drives $reference, which is not a declared net"
            }
            dict incr drivers $net
        }
        lappend connections ".$pin\($net\)"
    }
    dict incr used $kind
    lappend cells [list $name $kind $cell $connections]
}

proc eco_connect {instance pin reference} {
    global registers connects
    if {![dict exists $registers $instance]} {
        fail "eco_connect names $instance, which is not a register of the netlist"
    }
    if {![string match net:* $reference]} {
        fail "eco_connect moves $instance $pin to $reference, not to a declared net"
    }
    lappend connects [list [port_name "to:$pin:$instance"] [resolve $reference]]
}

if {[catch {source $script} message]} {
    fail "$script: $message"
}

# DRIVERS
foreach net $nets {
    if {![dict exists $drivers $net] || [dict get $drivers $net] != 1} {
        fail "net $net has no single driver"
    }
}

# SPARE COUNT
# A fix with a long run takes its repeaters from the groups along it, so a kind may be used more
# often than one group holds it.
dict for {kind count} $used {
    set limit [lindex [dict get $kinds $kind] 3]
    puts [format "INFO eco model: %-6s %d, %d in a group" $kind $count $limit]
}
if {![dict exists $used FLOP]} {
    fail "no new register"
}

# MODEL
set lines {}
lappend lines "  input logic clk,"
foreach reference $references {
    lappend lines "  input logic [port_name $reference],"
}
foreach connect $connects {
    lappend lines "  output logic [lindex $connect 0],"
}
foreach net $nets {
    lappend lines "  output logic probe_$net,"
}
set last [lindex $lines end]
lset lines end [string range $last 0 end-1]

set handle [open $out w]
puts $handle "// Spare cells of [file tail $script], written by [file tail [info script]]; do not edit."
puts $handle "module $module ("
puts $handle [join $lines \n]
puts $handle ");"
puts $handle ""
foreach net $nets {
    puts $handle "  wire $net;"
}
puts $handle ""
foreach entry $cells {
    lassign $entry name kind cell connections
    if {$kind eq "FLOP"} {
        lappend connections ".CLK(clk)" ".SE(1'b0)" ".SI(1'b0)"
    }
    puts $handle "  $cell $name ([join $connections {, }]);"
}
puts $handle ""
foreach connect $connects {
    puts $handle "  assign [lindex $connect 0] = [lindex $connect 1];"
}
foreach net $nets {
    puts $handle "  assign probe_$net = $net;"
}
puts $handle ""
puts $handle "endmodule"
close $handle
puts "PASS eco model: [llength $cells] cells, [llength $references] references, written to $out"
