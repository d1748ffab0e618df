source flow/common.tcl
source flow/corners.tcl

set mode $::env(SDC_MODE)
set sdc_out $::env(SDC_OUT)
if {[info exists ::env(HARDENED_LIBRARIES)]} {
    set hardened_libraries $::env(HARDENED_LIBRARIES)
}
file mkdir [file dirname $sdc_out]

# DESIGN
read_corner_views
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# CONSTRAINTS
# The mode's constraints are read with the tree built and written out again, so the port budgets
# name the register whose clock arrival they count from, and the file needs no helper procedures.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
write_sdc -digits 4 $sdc_out
