source flow/common.tcl

set net_name $::env(IR_NET)
set vcd $::env(FULL_VCD)
set scope $::env(VCD_SCOPE)
set instance_power $::env(INSTANCE_POWER)
set voltage_file $::env(VOLTAGE_FILE)
set source_step 2.0                     ;# um between feed points along a strap
set supply [expr {$net_name eq "VDD" ? 0.70 : 0.0}]     ;# V at TT
set least_annotated 99.9                ;# percent of the pins that report_activity_annotation counts
file mkdir [file dirname $voltage_file]

proc fail {message} {
    global level net_name
    puts "FAIL ir-drop $level $net_name: $message"
    exit 1
}

foreach file [list $build_dir/final.odb $build_dir/final.spef $vcd $instance_power] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# DESIGN
if {[info exists ::env(HARDENED_LIBRARIES)]} {
    set hardened_libraries $::env(HARDENED_LIBRARIES)
}
read_timing_views TT
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ACTIVITY
if {[catch {read_vcd -scope $scope $vcd} message]} {
    fail "$vcd could not be read under $scope: $message"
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
    fail "the dump annotates $annotated of $counted pins"
}

# MACRO POWER
# The macros, and at the top the partitions, draw the power of the file in place of their Liberty
# power: the specification's figure scaled by the enable rate, and a partition's own full load.
set block [ord::get_db_block]
set file [open $instance_power]
set set_count 0
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match instance* $line]} continue
    lassign [split $line \t] name milliwatts
    if {[$block findInst $name] eq "NULL"} {
        fail "$name of $instance_power is no instance of $level"
    }
    set_pdnsim_inst_power -inst $name -power [expr {1e-3 * $milliwatts}]
    incr set_count
}
close $file
if {$set_count == 0} {
    fail "no instance power in $instance_power"
}

# SOURCES
# The top is fed by its bumps' feed points on M9, the partition over its M6 supply pins.
set sources [file rootname $voltage_file].sources
set out [open $sources w]
set net [$block findNet $net_name]
if {[info exists ::env(BUMPS)]} {
    set bumps [open $::env(BUMPS)]
    set rail ""
    foreach line [split [read $bumps] \n] {
        if {[regexp {^sources\.(\w+)} $line -> rail]} continue
        if {$rail eq $net_name && [regexp {\["\w+",\s*([\d.]+),\s*([\d.]+)\]} $line -> x y]} {
            puts $out "$x, $y, $source_step, $supply"
        }
    }
    close $bumps
} else {
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
                    x0 y0 x1 y1
                set upright [expr {$y1 - $y0 > $x1 - $x0}]
                set start [expr {$upright ? $y0 : $x0}]
                set end [expr {$upright ? $y1 : $x1}]
                for {set along [expr {$start + $source_step / 2}]} {$along < $end} {set along [expr {$along + $source_step}]} {
                    set x [expr {$upright ? ($x0 + $x1) / 2 : $along}]
                    set y [expr {$upright ? $along : ($y0 + $y1) / 2}]
                    puts $out [format "%.3f, %.3f, %.3f, %s" $x $y [expr {min($x1 - $x0, $y1 - $y0)}] $supply]
                }
            }
        }
    }
}
close $out
if {[file size $sources] == 0} {
    fail "no feed point of $net_name"
}

# STATIC DROP
analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltage_file
