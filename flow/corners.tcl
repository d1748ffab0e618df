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
        # A hardened block's views for the other corners stand beside its slow view.
        foreach view $hardened_libraries {
            read_liberty -corner $corner [regsub {_slow\.lib$} $view [dict get {SS _slow.lib FF _fast.lib} $tag]]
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
    skip_noise_repair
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

# HOLD REPAIR
# The hold cells are the library's weakest buffers, and hold repair puts some of them at the start
# of the long wires to the macro pins, where their edge breaks the slew limit at SS. Each hold cell
# whose net is slower than the target gets a strong buffer beside it to drive the wire, and hold is
# repaired again for the delay that the sharper edge takes away. New hold cells can land on long
# wires too, so the last of four rounds buffers without a further repair, which keeps the delay.
proc repair_hold {parasitics} {
    global hold_cells hold_margin hold_slew_target hold_wire_buffer hold_barred_cells
    unset_dont_use $hold_cells
    bar_cells $hold_barred_cells
    skip_output_hold
    repair_timing -hold -hold_margin $hold_margin

    for {set round 1} {1} {incr round} {
        estimate_parasitics -$parasitics
        set slow {}
        foreach master $hold_cells {
            foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
                set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                set worst 0
                foreach pin [get_pins -of_objects $net] {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
                if {$worst > $hold_slew_target} {
                    lappend slow [list $cell $net]
                }
            }
        }
        puts "hold wires, round $round: [llength $slow] hold cells over $hold_slew_target ps"
        if {![llength $slow]} break

        foreach pair $slow {
            lassign $pair cell net
            set inst [sta::sta_to_db_inst $cell]
            lassign [$inst getLocation] x y
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            set buffer [insert_buffer -buffer_cell $hold_wire_buffer -net $net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name hold_drive -net_name hold_drive_net]
            set_dont_touch $buffer
        }
        detailed_placement
        if {$round == 4} break
        repair_timing -hold -hold_margin $hold_margin
    }
    time_output_hold
    set_dont_use $hold_cells
    free_cells $hold_barred_cells
}

# Cells barred from a step for a while, and freed again after it.
proc bar_cells {cells} {
    if {[llength $cells]} {
        set_dont_use $cells
    }
}

proc free_cells {cells} {
    if {[llength $cells]} {
        unset_dont_use $cells
    }
}

# OUTPUT HOLD
# Sign-off times an output's budget from the reference register's arrival on the same side as the
# launching register's, so an output meets hold by its clock to output delay as long as its register
# stays within the port skew limit of the mean. The router's timer takes the reference register's
# other side, and its hold repair filled the top's result paths with about 90 ps of hold cells at
# FF, which cost them their setup at SS. Where a level's settings say so, hold repair leaves the
# outputs out, and the reports still time them.
proc skip_output_hold {} {
    global output_hold_repair
    if {!$output_hold_repair} {
        set_false_path -hold -to [all_outputs]
    }
}

proc time_output_hold {} {
    global output_hold_repair
    if {!$output_hold_repair} {
        unset_path_exceptions -hold -to [all_outputs]
    }
}

# PORT BUFFERS
# A port that switches must meet a buffer before any logic, so that the outside sees one known
# load or driver. Each port whose net reaches a gate or register directly gets a buffer beside its
# pin, kept from later repair by dont_touch. The clock and ports under case analysis are left out.
proc buffer_bare_ports {} {
    global clock_port port_buffer
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [[[ord::get_db] findMaster $port_buffer] getWidth]
    set added {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set net [get_nets -quiet -of_objects $port]
        if {$name eq $clock_port || $net eq ""} continue
        if {[sta::pin_case_logic_value [sta::find_pin $name]] ne "X"} continue
        set direction [get_property $port direction]
        set bare {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne [expr {$direction eq "input" ? "input" : "output"}]} continue
            set cell [[$pin instance] liberty_cell]
            if {$cell eq "NULL" || [$cell is_buffer] || [$cell is_inverter]} continue
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
            lappend bare $pin
        }
        if {![llength $bare]} continue
        if {$direction ne "input"} {
            set bare [list $port]
        }

        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $bare \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        lappend added $name
    }
    puts "[llength $added] ports buffered: $added"
}

# An input that reaches no logic, such as the low APB address bits of word accesses, is listed as
# an unconstrained endpoint once the tree is built. Only those are let pass.
proc check_built_constrained {stage} {
    global report_dir
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        > $report_dir/${stage}_check_setup.txt
    set block [ord::get_db_block]
    set file [open $report_dir/${stage}_check_setup.txt]
    set open {}
    foreach line [split [read $file] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning* $name] || [string match {\[INFO *} $name]} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] == 0} continue
        lappend open $name
    }
    close $file
    if {[llength $open]} {
        error "[llength $open] unconstrained or unclocked pins at $stage, such as [lrange $open 0 2]"
    }
}

# SCAN ENABLE
# Functional mode holds scan_en at 0 by case analysis, so repair sees no slew on its net and
# leaves the synthesized chain of inverters there, which sign-off times with the constant off.
# Repair runs with the case lifted, and with a fifth of the limit kept for extraction, then the
# case is set again.
proc repair_scan_enable {} {
    global scan_enable
    unset_case_analysis [get_ports $scan_enable]
    repair_design -slew_margin 20
    set_case_analysis 0 [get_ports $scan_enable]
}
