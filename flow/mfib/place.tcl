source flow/common.tcl
load_stage 4_scan_swap

set block [ord::get_db_block]

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -right $place_padding
global_placement -timing_driven -routability_driven -density $place_density

# The floorplan's regions and soft blockages hold each relay group on its stretch of the band and
# the head's logic out of the rest of it. Repairs put a new buffer into the group of the cell that
# drives its net, and legalization keeps repeaters out of soft blockages, which would leave the
# links without repeaters. So both are lifted once the cells stand where they put them, and
# legalization moves them only locally after that.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# SPARE CELLS
source flow/spares.tcl
insert_spares $spare_pitch $macro_halo $report_dir/5_place_spares.txt
detailed_placement
check_placement
connect_supplies
fix_spares

# RESULTS
set counts [dict create R 0 L 0 SL 0 tap 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        dict incr counts tap
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind]} {
        dict incr counts $kind
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $report_dir/5_place_cells.txt w]
puts $report "cells $cells"
foreach kind {R L SL} {
    puts $report [format "vt_%s %d %.1f%%" $kind [dict get $counts $kind] [expr {100.0 * [dict get $counts $kind] / $cells}]]
}
puts $report "taps_and_end_caps [dict get $counts tap]"
puts $report [format "cell_area_um2 %.1f" $cell_area]
close $report

estimate_parasitics -placement
report_design_area > $report_dir/5_place_area.txt
report_worst_slack -max -digits 1 > $report_dir/5_place_slack.txt
report_tns -digits 1 >> $report_dir/5_place_slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/5_place_paths.txt
save_stage 5_place
