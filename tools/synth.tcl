set level [lindex $argv 0]
set netlist [lindex $argv 1]
set sources [lrange $argv 2 end]
set out [file dirname $netlist]
set reports $out/reports
file mkdir $reports

set platform $::env(PLATFORM_DIR)
set liberty $platform/lib/NLDM
set threshold_kinds [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "RVT LVT"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
# Standard cells come first, since the first library sets the units (ps, fF).
foreach kind $threshold_kinds {
    read_liberty [list \
        $liberty/asap7sc7p5t_SIMPLE_${kind}_SS_nldm_211120.lib.gz \
        $liberty/asap7sc7p5t_AO_${kind}_SS_nldm_211120.lib.gz \
        $liberty/asap7sc7p5t_OA_${kind}_SS_nldm_211120.lib.gz \
        $liberty/asap7sc7p5t_INVBUF_${kind}_SS_nldm_220122.lib.gz \
        $liberty/asap7sc7p5t_SEQ_${kind}_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $liberty/$macro.lib
}
if {$level ne "mfib_bank" && [info exists ::env(BANK_LIB)] && [file exists $::env(BANK_LIB)]} {
    read_liberty $::env(BANK_LIB)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach kind $threshold_kinds {
    read_lef $platform/lef/asap7sc7p5t_28_[string index $kind 0]_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin. Flops must stay DFFHQN, which the layout swaps for SDFH
# once the floorplan is made, so scan flops and clock gates are left out here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {$level eq "mfib_bank"} {
    read_rtl -top mfib_bank $sources
} else {
    read_rtl -top $level -blackbox mfib_bank $sources
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Clock gates are instantiated through the ICG wrapper, and those whose enable is constant must stay too.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -stages $out/synth_stages

# RESULTS
write_netlist $netlist
report_results > $reports/1_synth_results.txt
report_cell_usage -flat > $reports/1_synth_cells.txt
report_estimate -path_count 4 > $reports/1_synth_estimate.txt
report_checks -path_count 5 > $reports/1_synth_timing.txt

# The estimate times the layout's wires, buffers and clock tree, where report_checks
# takes ideal clocks and unbuffered nets, so the summary gives the estimate's slack.
set estimate [open $reports/1_synth_estimate.txt]
set estimate_slack [expr {[regexp {slack (-?[0-9.]+)} [read $estimate] -> found] ? $found : "none"}]
close $estimate

set counts [dict create R 0 L 0 SL 0]
set flops 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> kind]} {
        dict incr counts $kind
        if {[string match DFF* $master]} {
            incr flops
        }
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    } else {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

set summary [open $reports/1_synth_summary.txt w]
puts $summary "level $level"
puts $summary "standard_cells $total"
foreach kind {R L SL} {
    set share [expr {100.0 * [dict get $counts $kind] / max($total, 1)}]
    puts $summary [format "vt_%s %d %.1f%%" $kind [dict get $counts $kind] $share]
}
puts $summary "flops $flops"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "macros $macros"
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary "estimate_slack_ps $estimate_slack"
close $summary
