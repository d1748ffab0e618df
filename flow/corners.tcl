# Stages from the clock tree on time both corners in one session: setup is repaired at SS, hold
# at SS and FF. The macros' typical view stands in at both, derated by the SDC.
proc read_corner_views {} {
    global liberty_dir threshold_kinds macro_masters hardened_libraries
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach kind $threshold_kinds {
            set vt ${kind}VT
            read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $liberty_dir/$macro.lib
        }
        foreach view $hardened_libraries {
            read_liberty -corner $corner $view
        }
    }
}

# The SDC is read again with the tree built, so that the port budgets count from the registers'
# mean clock arrival. Clock wires are estimated on M5, whose resistance the platform's single
# clock value overstates by more than twice.
proc load_built_stage {stage} {
    global build_dir clock_wire_layer
    read_corner_views
    read_db $build_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints
    set_wire_rc -clock -layer $clock_wire_layer
}

proc report_corners {stage} {
    global report_dir
    set report [open $report_dir/${stage}_slack.txt w]
    foreach corner {slow fast} {
        foreach side {max min} {
            set scene [sta::find_corner $corner]
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $report [format "%-5s %-5s wns %8.1f tns %10.1f" $corner [dict get {max setup min hold} $side] \
                $worst $total]
        }
    }
    close $report
    report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $report_dir/${stage}_setup_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/${stage}_hold_paths.txt
    report_clock_skew -digits 1 > $report_dir/${stage}_skew.txt
    report_design_area > $report_dir/${stage}_area.txt
}
