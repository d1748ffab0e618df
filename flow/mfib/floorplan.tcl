source flow/common.tcl

# DESIGN
read_cell_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc snap_up {value step origin} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# OUTLINE
# The partitions stand flush with the north edge on top of the band, and their pitch is a whole
# number of M5 tracks and sites.
set banks [instances_of $bank_master]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set band_rows [expr {round($band_height / $row_height)}]
set bank_y [expr {$core_margin + $band_rows * $row_height}]
set die_height [expr {$bank_y + $bank_height}]
set rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]

set bank_x [snap_up [expr {$head_width + $bank_gap}] $bank_step 0.0]
set bank_pitch [snap_up [expr {$bank_width + $bank_gap}] $bank_step 0.0]
set die_width [expr {$bank_x + ([llength $banks] - 1) * $bank_pitch + $bank_width}]
set sites [expr {int(ceil(($die_width - 2 * $core_margin) / $site_width - 1e-6))}]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_routing_tracks

set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
puts [format "die %.3f x %.3f um, partitions at x %.3f pitch %.3f, band %.2f um" \
    [um [$die dx]] [um [$die dy]] $bank_x $bank_pitch [expr {$bank_y - $core_ly}]]

# PARTITIONS
# They reach past the core into the die margin, where place_macro does not go, so they are placed
# in the database.
set x $bank_x
foreach bank $banks {
    $bank setOrient R0
    $bank setLocation [dbu $x] [dbu $bank_y]
    set x [expr {$x + $bank_pitch}]
}

# MIRRORED PAIRS
# The left macro of a pair is flipped (MY), so the pins of both face the channel between them.
# Returns the channels and the gaps between the backs of neighbouring pairs, as x ranges.
proc place_pairs {macros x y channel} {
    global back_gap site_width core_lx
    set width [um [[[lindex $macros 0] getMaster] getWidth]]
    set channel [snap $channel $site_width 0.0]
    set channels {}
    set backs {}
    foreach {left right} $macros {
        if {[llength $channels]} {
            lappend backs [list [expr {$x - $back_gap}] $x]
        }
        place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
        set channel_lx [expr {$x + $width}]
        set x [expr {$channel_lx + $channel}]
        place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0 -exact
        lappend channels [list $channel_lx $x]
        set x [expr {$x + $width + $back_gap}]
    }
    return [list $channels $backs]
}

# FILTER ROWS
# Group filters along the north edge and source filters along the south edge, with ingress,
# mask and hash between the rows.
set filters [instances_of $filter_master]
set filter_height [um [[[lindex $filters 0] getMaster] getHeight]]
set north_y [snap [expr {$core_uy - $filter_height}] $row_height $core_ly]
set south_y $core_ly
lassign [place_pairs [lrange $filters 0 7] $core_lx $north_y $filter_channel] north_channels north_backs
lassign [place_pairs [lrange $filters 8 15] $core_lx $south_y $filter_channel] south_channels south_backs

# REGISTER FILES
# The key files stand in two tiers at the head's east side, just above the band, a mirrored pair
# for each bank with banks 0 and 1 below. The tag file stands above them at the east end.
set regfiles [instances_of $regfile_master]
set keys [lrange $regfiles 0 7]
set tags [lindex $regfiles 8]
set regfile_width [um [[$tags getMaster] getWidth]]
set regfile_height [um [[$tags getMaster] getHeight]]
set tier_width [expr {4 * $regfile_width + 2 * [snap $regfile_channel $site_width 0.0] + $back_gap}]
set tier_x [snap [expr {$head_width - $tier_width}] $site_width $core_lx]
set tier_y [snap_up [expr {$bank_y + $macro_halo}] $row_height $core_ly]
set tier_step [snap_up [expr {$regfile_height + $back_gap}] $row_height 0.0]
set tier_backs {}
foreach tier {0 1} {
    set y [expr {$tier_y + $tier * $tier_step}]
    lassign [place_pairs [lrange $keys [expr {4 * $tier}] [expr {4 * $tier + 3}]] $tier_x $y $regfile_channel] \
        channels backs
    lappend tier_backs {*}[lmap back $backs {list {*}$back $y}]
}
set tags_x [um [[[lindex $keys end] getBBox] xMin]]
set tags_y [expr {$tier_y + 2 * $tier_step}]
place_macro -macro_name [$tags getName] -location [list $tags_x $tags_y] -orientation R0 -exact

foreach macro [concat $banks $filters $regfiles] {
    $macro setPlacementStatus FIRM
}

# KEEP-OUTS
# The channels between partitions hold no logic. The head's rows end at bank 0's halo.
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    create_blockage -region [list [um [[$left getBBox] xMax]] $bank_y [um [[$right getBBox] xMin]] $core_uy]
}

# The backs of two pairs have no pins, and cells between them would be cut off.
foreach {backs y height} [list $north_backs $north_y $filter_height $south_backs $south_y $filter_height] {
    foreach back $backs {
        lassign $back lx ux
        create_blockage -region [list $lx $y $ux [expr {$y + $height}]]
    }
}
foreach back $tier_backs {
    lassign $back lx ux y
    create_blockage -region [list $lx $y $ux [expr {$y + $regfile_height}]]
}

# The mouth of each filter channel, toward the hash, carries the read and write data, so the
# placer may fill it only half. The end caps along the halos stay outside it.
set mouth_height 8.0
set mouth_inset [expr {$macro_halo + 0.54}]
foreach channel $north_channels {
    lassign $channel lx ux
    create_blockage -region [list [expr {$lx + $mouth_inset}] $north_y [expr {$ux - $mouth_inset}] \
        [expr {$north_y + $mouth_height}]] -max_density 50
}
set south_uy [expr {$south_y + $filter_height}]
foreach channel $south_channels {
    lassign $channel lx ux
    create_blockage -region [list [expr {$lx + $mouth_inset}] [expr {$south_uy - $mouth_height}] \
        [expr {$ux - $mouth_inset}] $south_uy] -max_density 50
}

# PLACEMENT GROUPS
# A group of registers, found by instance name prefix, is held to a box by a region during global
# placement. The gate that drives one of its flops or clock gates alone, and the inverter behind a
# flop's output, carry no name of their unit and go with it. Left out, the placer parks them in
# the head. An instance joins the first group that names it.
proc hold_group {name prefixes lx ly ux uy} {
    global block
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "placement group $name matches no instance"
    }

    set attached {}
    foreach inst [$group getInsts] {
        foreach pin {D ENA} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} continue
            foreach other [[$iterm getNet] getITerms] {
                set cell [$other getInst]
                set master [[$cell getMaster] getName]
                if {[$other isOutputSignal] && [$cell getGroup] eq "NULL" && ![[$cell getMaster] isBlock]
                        && ![string match SDFH* $master] && ![string match DFF* $master]} {
                    lappend attached $cell
                }
            }
        }
        set iterm [$inst findITerm QN]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                set cell [$other getInst]
                if {[$cell getGroup] eq "NULL" && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                    lappend attached $cell
                }
            }
        }
    }
    foreach cell [lsort -unique $attached] {
        $group addInst $cell
        incr members
    }
    puts [format "placement group %s: %d instances in %.1f %.1f %.1f %.1f" $name $members $lx $ly $ux $uy]
}

# A far bank's relay stands d west of the centroid of the partition pins that it serves, where
# the two segments leave the same slack: bank_side_budget - v d = head_side_budget - v (D - d) - L,
# with D the distance from those pins to the head's link registers and L the logic on the head side.
proc relay_pin_x {bank direction} {
    global relay_free_pins
    set io_type [expr {$direction eq "outbound" ? "INPUT" : "OUTPUT"}]
    set sum 0.0
    set count 0
    foreach mterm [[$bank getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $io_type} continue
        set free 0
        foreach pattern $relay_free_pins {
            if {[string match $pattern [$mterm getName]]} {
                set free 1
            }
        }
        if {$free} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "[$bank getName] has no $direction pins for a relay"
    }
    return [expr {[um [[$bank getBBox] xMin]] + [um [expr {$sum / $count}]]}]
}

# BAND
# Each register group of the band is held to its stretch. Soft blockages close the rest of the
# band to global placement, which would otherwise spread the sequencer along it. The placement
# stage lifts both once the cells stand, so that the links get repeaters all along.
set band_lx $head_width
set band_ux $core_ux
set link_register_x [expr {[um [[[lindex $banks 0] getBBox] xMin]] - $link_register_offset}]
set stretches {}
foreach {name prefixes anchor width} $relay_groups {
    lassign $anchor kind value
    if {$kind eq "relay"} {
        lassign $anchor kind bank_name direction logic
        set pins_x [relay_pin_x [$block findInst $bank_name] $direction]
        set distance [expr {$pins_x - $link_register_x}]
        set reach [expr {$distance / 2.0 + ($logic - $head_side_budget + $bank_side_budget) / (2.0 * $band_wire_delay)}]
        set centre [expr {$pins_x - $reach}]
        puts [format "relay %s: pins at x %.1f, D %.1f um, L %d ps, d %.1f um, centre at x %.1f" \
            $name $pins_x $distance $logic $reach $centre]
    } else {
        set centre [expr {$band_lx + $value * ($band_ux - $band_lx)}]
    }
    set lx [expr {max($core_lx, min($centre - $width / 2.0, $band_ux - $width))}]
    set ux [expr {$lx + $width}]
    hold_group $name $prefixes $lx $core_ly $ux $bank_y
    lappend stretches [list $lx $ux]
}

set lx $band_lx
foreach stretch [lsort -real -index 0 $stretches] {
    lassign $stretch stretch_lx stretch_ux
    if {$stretch_lx > $lx} {
        create_blockage -region [list $lx $core_ly $stretch_lx $bank_y] -soft
    }
    set lx [expr {max($lx, $stretch_ux)}]
}
if {$lx < $band_ux} {
    create_blockage -region [list $lx $core_ly $band_ux $bank_y] -soft
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Requests, APB, clocks, resets and test pins stand on the west edge between the filter rows,
# and the result link on the east edge at the band's height. The clock enters at the band's
# height, where its trunk starts.
set west_lo [expr {$south_uy + $macro_halo + 1.0}]
set west_hi [expr {$north_y - $macro_halo - 1.0}]
set band_lo [expr {$core_ly + 1.0}]
set band_hi [expr {$bank_y - 1.0}]
set east_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_port} continue
    if {[string match res_* $name]} {
        lappend east_pins $name
    } else {
        lappend west_pins $name
    }
}
place_pin -pin_name $clock_port -layer [lindex $west_pin_layers end] \
    -location [list 0 [expr {($core_ly + $bank_y) / 2.0}]] -force_to_die_boundary
set_io_pin_constraint -pin_names $west_pins -region left:$west_lo-$west_hi
set_io_pin_constraint -pin_names $east_pins -region right:$band_lo-$band_hi
place_pins -hor_layers $west_pin_layers -ver_layers M5 -exclude top:* -exclude bottom:* -corner_avoidance 2

# RESULTS
# Utilization of the head counts its own cells against the rows left between its macros.
set head_rows 0.0
set band_rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [um [$box xMin]]
    set ux [um [$box xMax]]
    set area [expr {($ux - $lx) * $row_height}]
    if {$ux <= $head_width} {
        set head_rows [expr {$head_rows + $area}]
    } elseif {$lx >= $head_width} {
        set band_rows_area [expr {$band_rows_area + $area}]
    } else {
        set head_rows [expr {$head_rows + ($head_width - $lx) * $row_height}]
        set band_rows_area [expr {$band_rows_area + ($ux - $head_width) * $row_height}]
    }
}
set head_cells 0.0
set band_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getGroup] ne "NULL"} {
        set band_cells [expr {$band_cells + $area}]
    } elseif {![$inst isPlaced] || [um [[$inst getBBox] xMax]] <= $head_width} {
        set head_cells [expr {$head_cells + $area}]
    }
}
set report [open $report_dir/2_floorplan_head.txt w]
puts $report [format "die_um %.3f %.3f" [um [$die dx]] [um [$die dy]]]
puts $report [format "head_width_um %.2f" $head_width]
puts $report [format "partitions_x_um %s" [lmap bank $banks {format %.3f [um [[$bank getBBox] xMin]]}]]
puts $report [format "partition_channel_um %.3f" [expr {$bank_pitch - $bank_width}]]
puts $report [format "band_height_um %.2f" [expr {$bank_y - $core_ly}]]
puts $report [format "head_rows_um2 %.1f" $head_rows]
puts $report [format "head_cells_um2 %.1f" $head_cells]
puts $report [format "head_utilization_pct %.1f" [expr {100.0 * $head_cells / $head_rows}]]
puts $report [format "band_rows_um2 %.1f" $band_rows_area]
puts $report [format "relay_cells_um2 %.1f" $band_cells]
close $report
report_design_area > $report_dir/2_floorplan_area.txt
save_stage 2_floorplan
