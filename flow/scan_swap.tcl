source flow/common.tcl
load_stage 3_pdn

# SCAN FLOPS
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its own name as the
# SDFH of the same drive and threshold. SI stays open until the chains are stitched by location.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [instances_of DFFHQN*] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$old_master getName] -> size]} continue
    set new_master [[ord::get_db] findMaster SDFH$size]
    if {$new_master eq "NULL"} {
        error "no scan twin for [$old_master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set region [$inst getRegion]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    if {$placed ne "NONE" && $placed ne "UNPLACED"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $placed
    }
    incr swapped
}
connect_supplies

# RESULTS
set remaining [llength [instances_of DFFHQN*]]
set report [open $report_dir/4_scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "plain_flops_left $remaining"
close $report
puts "scan swap: $swapped flops, $remaining plain flops left"
if {$remaining > 0} {
    error "$remaining flops have no scan twin"
}
save_stage 4_scan_swap
