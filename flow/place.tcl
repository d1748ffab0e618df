source flow/common.tcl
load_stage 4_scan_swap

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
connect_supplies

# REGIONS LIFTED
# A region keeps out every cell that is not its member. Left in place, the partition's channel
# regions pushed the tree buffers of the macro gates, which stand at the top of the channels, into
# the register file's channel at the east end, up to 180 um from their gates. The compare
# registers stand in their channels by now, so the regions are lifted before the tree is built.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# SPARE CELLS
source flow/spares.tcl
insert_spares $spare_pitch $macro_halo $report_dir/5_place_spares.txt
detailed_placement
check_placement
connect_supplies
fix_spares

# RESULTS
set counts [dict create R 0 L 0 SL 0 tap 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        dict incr counts tap
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> kind]} {
        dict incr counts $kind
    }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $report_dir/5_place_cells.txt w]
puts $report "cells $cells"
foreach kind {R L SL} {
    puts $report [format "vt_%s %d %.1f%%" $kind [dict get $counts $kind] [expr {100.0 * [dict get $counts $kind] / $cells}]]
}
puts $report "taps_and_end_caps [dict get $counts tap]"
close $report

estimate_parasitics -placement
report_design_area > $report_dir/5_place_area.txt
report_worst_slack -max -digits 1 > $report_dir/5_place_slack.txt
report_tns -digits 1 >> $report_dir/5_place_slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/5_place_paths.txt
save_stage 5_place
