source flow/common.tcl
source flow/corners.tcl
load_built_stage $::env(ROUTED_STAGE)

# FILL
filler_placement $filler_cells
check_placement
connect_supplies

# FINAL VIEWS
# The database, the layout and the netlist are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat {TAPCELL*} $filler_cells] $build_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# RESULTS
check_built_constrained final
report_corners final
