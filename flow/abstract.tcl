source flow/common.tcl

set stage $::env(VIEW_STAGE)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set view_name [dict get {SS slow TT typical FF fast} $corner]
file mkdir $views_dir

# DESIGN
# One corner a session, since a view written with several corners loaded takes the slow corner's
# clock to output delays.
# A hardened block inside is read at the view's own corner. Hand-off names the partition's routed
# views, which the top's settings leave to the stage that the top was built from.
if {[info exists ::env(HARDENED_LIBRARIES)]} {
    set hardened_libraries $::env(HARDENED_LIBRARIES)
}
set hardened_libraries [lmap view $hardened_libraries {regsub {_slow\.lib$} $view _$view_name.lib}]
read_timing_views $corner
read_db $build_dir/$stage.odb

# A routed stage has its parasitics extracted beside its database, and a built clock tree, whose
# mean arrival the port budgets then count from.
set spef $build_dir/$stage.spef
set routed [file exists $spef]
set ::clock_tree_built $routed
if {$routed} {
    read_spef $spef
}

# The clock port's driving cell would be counted into every arc of the timing model, so the
# views are timed from a copy of the constraints without the driving cells.
set sdc_in [open constraints/$level.func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy [open $views_dir/$level.$view_name.sdc w]
foreach line [split $sdc_text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc_copy $line
    }
}
close $sdc_copy
read_sdc $views_dir/$level.$view_name.sdc
source $platform/setRC.tcl

# SUPPLY PINS
# A level fed by bumps has no supply pins of its own. Its straps on the highest supply layer become
# the pins of its abstract, in this session only, so the LEF shows where the bumps must land and
# leaves out the grid below them.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set top_layer ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && ($top_layer eq "" || [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel])} {
                set top_layer [$box getTechLayer]
            }
        }
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
    puts "$name: [llength [$bterm getBPins]] supply pins on [$top_layer getName]"
}

# VIEWS
# Every layer that the level uses is closed over its whole outline, so the parent routes over it
# only above its top routing layer.
# The loads of the constraints count only once the parasitics are read again.
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
write_timing_model -library_name ${level}_$view_name -cell_name $level $views_dir/${level}_$view_name.lib
