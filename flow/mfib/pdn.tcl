source flow/common.tcl
load_stage 2_floorplan

proc strap_options {strap} {
    concat {*}[lmap {key value} $strap {list -$key $value}]
}

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 as in the partition, then M7 up to the bumps on M9.
# M8 and M9 carry supply only. The via pitches above M6 keep the cuts at the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid core -layer $layer {*}[strap_options $strap] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# MEMORY GRID
# The macros' supply pins are M4 bars across their width, reached by vias from the M5 straps.
define_pdn_grid -name memories -macro -cells [list $filter_master $regfile_master] -voltage_domains CORE \
    -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

# PARTITION GRID
# The partitions' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -macro -cells $bank_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_v6

pdngen

# RESULTS
# The top has no supply pins. The bumps below feed it, so the check needs no terminals.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# BUMPS
# Bumps on a square grid centred on the block, VDD and VSS alternating in a checkerboard. Each
# bump is written as feed points along the M9 straps of its own net under its pad, for the IR
# check's power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}

set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set half [expr {$bump_pad / 2.0}]
        set points 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap strap_x strap_ly strap_uy
            if {abs($strap_x - $x) > $half} continue
            for {set point_y [expr {$y - $half}]} {$point_y <= $y + $half + 1e-6} \
                    {set point_y [expr {$point_y + $bump_point_step}]} {
                if {$point_y >= $strap_ly && $point_y <= $strap_uy} {
                    dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    incr points
                }
            }
        }
        if {$points == 0} {
            error [format "bump %s at %.1f %.1f has no M9 strap of its net under its pad" $net_name $x $y]
        }
        dict incr bumps $net_name
    }
}

set bump_file [open $build_dir/$level.bumps.toml w]
puts $bump_file "\[power\]"
foreach net_name {VDD VSS} {
    puts $bump_file "sources.$net_name = \["
    puts $bump_file "  [join [dict get $sources $net_name] ",\n  "],"
    puts $bump_file "\]"
}
close $bump_file
puts [format "bumps: %d columns, %d rows, %d VDD, %d VSS, pitch %.0f um, pad %.0f um" $columns $bump_rows \
    [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch $bump_pad]

save_stage 3_pdn
