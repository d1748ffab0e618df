source flow/common.tcl

set stage $::env(PICTURE_STAGE)
read_cell_views
read_def $build_dir/$stage.def

# VIEWS
# The plain picture shows macros, cells and supply straps. With HEATMAP set, the named heat map
# is drawn over it, such as "Estimated Congestion (RUDY)" or "Placement Density".
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 3000}]
set options {}
if {[info exists ::env(HEATMAP)]} {
    lappend options -display_option [list "Heat Maps/$::env(HEATMAP)" true]
    set name [string trim [string tolower [regsub -all {[^A-Za-z]+} $::env(HEATMAP) _]] _]
    set picture $build_dir/${stage}_$name.png
} else {
    set picture $build_dir/$stage.png
}
save_image -width $width {*}$options $picture
