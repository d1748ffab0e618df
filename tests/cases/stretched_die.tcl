source flow/common.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# DIE STRETCHED EAST
# Seven percent longer, as long as the strip was before its outline was drawn to 8:1.
set die [$block getDieArea]
set stretched [odb::Rect]
$stretched init [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.07 * [$die dx])}] [$die yMax]
$block setDieArea $stretched

write_db $::env(BAD_DB)
