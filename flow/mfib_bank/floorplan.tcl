source flow/common.tcl

# DESIGN
read_cell_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set sites [expr {int(($die_width - 2 * $core_margin) / $site_width)}]
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_routing_tracks

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# MACRO ROW
# The table macros stand along the north edge in mirrored pairs. The left macro of a pair is
# flipped (MY), so the pins of both face the channel between them, which holds their compares.
set tables [instances_of $table_master]
set aging [instances_of $aging_master]
set table_master_view [[lindex $tables 0] getMaster]
set table_width [expr {[$table_master_view getWidth] / double($dbu)}]
set table_height [expr {[$table_master_view getHeight] / double($dbu)}]
set aging_master_view [[lindex $aging 0] getMaster]
set aging_width [expr {[$aging_master_view getWidth] / double($dbu)}]
set aging_height [expr {[$aging_master_view getHeight] / double($dbu)}]
set pairs [expr {[llength $tables] / 2}]

proc snap {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set free_width [expr {$core_ux - $core_lx - 2 * $pairs * $table_width - ($pairs - 1) * $back_gap \
    - $aging_channel - $aging_width}]
set pin_channel [snap [expr {$free_width / $pairs}] $site_width 0.0]
set table_y [snap [expr {$core_uy - $table_height}] $row_height $core_ly]
puts "macro row: $pairs pairs, pin channel $pin_channel um, table macros at y $table_y"

set x $core_lx
set channels {}
foreach {left right} $tables {
    place_macro -macro_name [$left getName] -location [list $x $table_y] -orientation MY -exact
    set channel_lx [expr {$x + $table_width}]
    set x [expr {$channel_lx + $pin_channel}]
    place_macro -macro_name [$right getName] -location [list $x $table_y] -orientation R0 -exact
    lappend channels [list $channel_lx $x [$left getName] [$right getName]]
    set x [expr {$x + $table_width + $back_gap}]
}

# The aging register file sits at the east end of the row, its pins facing the last pair's back.
set x [snap [expr {$x - $back_gap + $aging_channel}] $site_width $core_lx]
set aging_y [snap [expr {$core_uy - $aging_height}] $row_height $core_ly]
place_macro -macro_name [[lindex $aging 0] getName] -location [list $x $aging_y] -orientation R0 -exact

foreach macro [concat $tables $aging] {
    $macro setPlacementStatus FIRM
}

# KEEP-OUTS
# The backs of two pairs have no pins, and cells between them would be cut off.
for {set pair 0} {$pair < $pairs - 1} {incr pair} {
    set back_lx [expr {[lindex $channels $pair 1] + $table_width}]
    create_blockage -region [list $back_lx $table_y [expr {$back_lx + $back_gap}] $core_uy]
}

# The mouth of each channel carries the read data and the compare results to the band, and the
# write data up into the channel, so the placer may fill it only half. The end caps of the rows
# along the halos stay outside it.
set mouth_height 8.0
set mouth_inset [expr {$macro_halo + 0.54}]
foreach channel $channels {
    lassign $channel channel_lx channel_ux
    create_blockage -region [list [expr {$channel_lx + $mouth_inset}] $table_y \
        [expr {$channel_ux - $mouth_inset}] [expr {$table_y + $mouth_height}]] -max_density 50
}

# CHANNEL REGIONS
# The compare registers of both ways of a pair are kept in their channel.
foreach channel $channels {
    lassign $channel channel_lx channel_ux left right
    set name channel_[llength [$block getRegions]]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round(($channel_lx + $macro_halo) * $dbu)}] \
        [expr {round($table_y * $dbu)}] [expr {round(($channel_ux - $macro_halo) * $dbu)}] \
        [expr {round($core_uy * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach macro [list $left $right] {
        regexp {^(.*\.u_way)\.} $macro -> way
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string first "$way." $name] == 0 && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
            }
        }
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal pin is on the south edge, toward the band, with the clock in the middle.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $middle 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layer -exclude left:* -exclude right:* -exclude top:* \
    -corner_avoidance 2

# RESULTS
report_design_area > $report_dir/2_floorplan_area.txt
save_stage 2_floorplan
