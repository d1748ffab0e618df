# Usage: tclsh scripts/eco_netlist.tcl NETLIST ECO_SCRIPT OUTPUT CLOCK_REGISTER
# Writes a copy of a level's netlist with the cells of an ECO script added as plain instances and its
# connections moved, for simulation. It stands in for no part of the layout's ECO stage.

if {[llength $argv] != 4} {
    puts "usage: tclsh scripts/eco_netlist.tcl NETLIST ECO_SCRIPT OUTPUT CLOCK_REGISTER"
    exit 1
}
lassign $argv netlist_file script_file output_file clock_register

proc fail {message} {
    puts "FAIL eco model: $message"
    exit 1
}

# SPARE KINDS
# kind {cell output inputs count_in_one_group}
set kinds {
    INV   {INVx2_ASAP7_75t_L Y {A} 2}
    INV4  {INVx4_ASAP7_75t_L Y {A} 1}
    BUF   {BUFx2_ASAP7_75t_L Y {A} 1}
    BUF4  {BUFx4_ASAP7_75t_L Y {A} 1}
    NAND2 {NAND2x1_ASAP7_75t_L Y {A B} 2}
    NOR2  {NOR2x1_ASAP7_75t_L Y {A B} 2}
    AOI21 {AOI21x1_ASAP7_75t_L Y {A1 A2 B} 1}
    OAI21 {OAI21x1_ASAP7_75t_L Y {A1 A2 B} 1}
    AO22  {AO22x1_ASAP7_75t_L Y {A1 A2 B1 B2} 1}
    XOR2  {XOR2x1_ASAP7_75t_L Y {A B} 1}
    FLOP  {SDFHx1_ASAP7_75t_R QN {D} 2}
}

set handle [open $netlist_file]
set netlist [read $handle]
close $handle

# NETLIST LOOKUP
proc instance_range {name} {
    global netlist
    set key "\\$name "
    set start [string first $key $netlist]
    if {$start < 0} {
        fail "no instance $name in the netlist"
    }
    if {[string first $key $netlist [expr {$start + 1}]] >= 0} {
        fail "instance $name is not unique in the netlist"
    }
    set end [string first ";" $netlist $start]
    return [list $start $end]
}

proc pin_net {name pin} {
    global netlist
    lassign [instance_range $name] start end
    set block [string range $netlist $start $end]
    if {![regexp "\\.$pin\\(\\s*(\[^)\]*?)\\s*\\)" $block -> net]} {
        fail "instance $name has no pin $pin"
    }
    return [string trim $net]
}

set declared {}
set driven {}
set cells {}
set connects {}
set used {}

proc resolve {reference} {
    global declared netlist
    if {![regexp {^(qn|d|port|net):(.+)$} $reference -> kind name]} {
        fail "bad net reference $reference"
    }
    switch $kind {
        qn { return [pin_net $name QN] }
        d { return [pin_net $name D] }
        port {
            if {![regexp -line "^\\s*(input|output)\\s.*\\m$name;" $netlist]} {
                fail "no port $name"
            }
            return $name
        }
        net {
            if {[lsearch -exact $declared $name] < 0} {
                fail "net $name is used before eco_net"
            }
            return "eco_net_$name"
        }
    }
}

# ECO COMMANDS
proc eco_anchor {register} {
    instance_range $register
}

proc eco_net {name} {
    global declared
    if {[lsearch -exact $declared $name] >= 0} {
        fail "net $name is declared twice"
    }
    lappend declared $name
}

proc eco_cell {name kind pins} {
    global kinds driven cells used spare_clock
    if {![dict exists $kinds $kind]} {
        fail "unknown spare kind $kind"
    }
    lassign [dict get $kinds $kind] cell output inputs
    set flop_clock $spare_clock
    if {$kind eq "FLOP" && [dict exists $pins CLK]} {
        if {![regexp {^clk:(.+)$} [dict get $pins CLK] -> clock_register]} {
            fail "$name takes its clock from [dict get $pins CLK], which is not clk: of a register"
        }
        set flop_clock [pin_net $clock_register CLK]
        set pins [dict remove $pins CLK]
    }
    set expected [lsort [concat $inputs $output]]
    if {[lsort [dict keys $pins]] ne $expected} {
        fail "$name connects [lsort [dict keys $pins]], $kind needs $expected"
    }
    set connections {}
    foreach pin [dict keys $pins] {
        set reference [dict get $pins $pin]
        if {$pin eq $output} {
            if {![string match net:* $reference]} {
                fail "$name drives $reference, which is not a declared net"
            }
            set net [string range $reference 4 end]
            if {[lsearch -exact $driven $net] >= 0} {
                fail "net $net has two drivers"
            }
            resolve $reference
            lappend driven $net
        }
        lappend connections $pin [resolve $reference]
    }
    if {$kind eq "FLOP"} {
        lappend connections CLK $flop_clock SE scan_en SI 1'b0
    }
    dict incr used $kind
    lappend cells [list $name $cell $connections]
}

proc eco_connect {instance pin reference} {
    global connects
    pin_net $instance $pin
    lappend connects [list $instance $pin [resolve $reference]]
}

# A spare flop takes the clock leaf of a register on the ungated clock. On the port net itself it would
# see its edge ahead of the tree's leaves in a zero-delay simulation and break its own hold.
set spare_clock [pin_net $clock_register CLK]

source $script_file

# CHECKS
foreach net $declared {
    if {[lsearch -exact $driven $net] < 0} {
        fail "net $net has no driver"
    }
}
dict for {kind count} $used {
    set limit [lindex [dict get $kinds $kind] 3]
    if {$count > $limit} {
        fail "$count spares of kind $kind, one group holds $limit"
    }
}
if {![dict exists $used FLOP]} {
    fail "the script takes no spare flop"
}

# MOVED PINS
foreach connect $connects {
    lassign $connect instance pin net
    lassign [instance_range $instance] start end
    set block [string range $netlist $start $end]
    regsub "\\.$pin\\(\[^)\]*\\)" $block ".$pin\($net \)" block
    set netlist [string replace $netlist $start $end $block]
}

# ADDED CELLS
# The new nets are declared under the module header, because a moved pin may name one earlier in the file.
set header_end [string first ");" $netlist [string first "module " $netlist]]
if {$header_end < 0} {
    fail "no module header in $netlist_file"
}
set wires "\n"
foreach net $declared {
    append wires "  wire eco_net_$net;\n"
}
set netlist [string replace $netlist $header_end $header_end+1 ");$wires"]

set added "\n  // ECO cells from [file tail $script_file]\n"
foreach cell $cells {
    lassign $cell name type connections
    set pins {}
    dict for {pin net} $connections {
        lappend pins ".$pin\($net \)"
    }
    append added "  $type \\eco_$name  ([join $pins {, }]);\n"
}
set last [string last "endmodule" $netlist]
if {$last < 0} {
    fail "no endmodule in $netlist_file"
}
set netlist [string replace $netlist $last $last+8 "$added\nendmodule"]

set handle [open $output_file w]
puts -nonewline $handle $netlist
close $handle
puts "eco model: [llength $cells] cells ([join [lmap {kind count} $used {list $count $kind}] {, }]),\
[llength $connects] pins moved, in $output_file"
