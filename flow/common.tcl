set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source tools/layout.tcl

# A level that holds hardened blocks names their views in its settings.
set hardened_lefs {}
set hardened_libraries {}
set output_hold_repair 1
set input_hold_margin 0
set hold_barred_cells {}
source flow/$level/config.tcl

set threshold_kinds {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set liberty_dir $platform/lib/NLDM

proc read_cell_views {} {
    global platform threshold_kinds macro_masters hardened_lefs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach kind $threshold_kinds {
        read_lef $platform/lef/asap7sc7p5t_28_${kind}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    foreach view $hardened_lefs {
        read_lef $view
    }
}

# Setup is judged at the slow corner. The macros have a typical view only, which the SDC derates.
# A block's own views for the other corners (TT, FF) are written from sessions that read those.
proc read_timing_views {{corner SS}} {
    global liberty_dir threshold_kinds macro_masters hardened_libraries
    foreach kind $threshold_kinds {
        set vt ${kind}VT
        read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty $liberty_dir/$macro.lib
    }
    foreach view $hardened_libraries {
        read_liberty $view
    }
}

# The flow stops on a constraint that matches nothing, as a silent one would leave paths untimed.
proc read_constraints {} {
    global level platform input_hold_margin margin_inputs
    utl::redirectStringBegin
    set failed [catch {read_sdc constraints/$level.func.sdc} message]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        error $message
    }
    if {[regexp {STA-0366|STA-0471|not found|does nothing} $messages]} {
        error "constraints/$level.func.sdc names objects that the design lacks"
    }
    # The router reads the hold of inputs timed from the registers' mean clock arrival up to about
    # 11 ps better than sign-off, whose reference register and extraction differ, so where a level
    # gives a margin the flow times them with that much less minimum input delay.
    if {$input_hold_margin > 0} {
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin}] [get_ports $margin_inputs]
    }
    source $platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
}

proc load_stage {stage} {
    global build_dir
    read_timing_views
    read_db $build_dir/$stage.odb
    skip_noise_repair
    read_constraints
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected, such as [lrange $open 0 2]"
    }
}

# Every data pin and output must be timed in the functional mode.
proc check_constrained {stage} {
    global report_dir
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        > $report_dir/${stage}_check_setup.txt
    set file [open $report_dir/${stage}_check_setup.txt]
    set text [read $file]
    close $file
    if {[regexp {Warning: There (are|is) [0-9]+} $text]} {
        puts $text
        error "unconstrained or unclocked pins at $stage, see $report_dir/${stage}_check_setup.txt"
    }
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Masters by name pattern, and their instances sorted by name.
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
