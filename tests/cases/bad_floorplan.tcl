source flow/common.tcl
read_db $build_dir/6_scan_stitch.odb
set block [ord::get_db_block]

# MACRO TURNED TO FACE A BACK
set macro [lindex [instances_of $table_master] 2]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# PIN ON THE NORTH EDGE
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm resp_valid] getBPins] 0]
set box [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create [$block findBTerm resp_valid]]
odb::dbBox_create $moved $layer [$box xMin] [expr {[$die yMax] - [$box dy]}] [$box xMax] [$die yMax]
$moved setPlacementStatus FIRM

# CHAIN CUT AFTER ITS FIRST FLOP
set first [lindex [[[$block findBTerm [lindex $scan_chains 0 0]] getNet] getITerms] 0]
set second_input ""
foreach iterm [[[[$first getInst] findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set second_input $iterm
    }
}
$second_input disconnect

write_db $::env(BAD_DB)
