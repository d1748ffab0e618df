source flow/common.tcl

set stage $::env(VIEW_STAGE)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set view_name [dict get {SS slow TT typical FF fast} $corner]
file mkdir $views_dir

# DESIGN
# One corner a session, since a view written with several corners loaded takes the slow corner's
# clock to output delays.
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
