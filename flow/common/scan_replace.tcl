set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# The scan twin has SE and SI besides D, CLK and QN, so odb refuses a master
# swap. Each flop is made again under its own name and on its own nets, and
# SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN} $master_name SDFH scan_name]} continue
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "No scan twin $scan_name for $master_name."
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend nets $pin $net }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# The asynchronous stages of the reset synchronizers have no scan twin and
# stay out of the chains. Every other flop must have been swapped.
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    if {[string match DFFASRHQN* $master_name] && [string match *_reset_sync/release_stage* [$inst getName]]} continue
    lappend plain [$inst getName]
}
if {[llength $plain]} {
    utl::error FLW 902 "[llength $plain] flops have no scan twin, [lindex $plain 0] first."
}
utl::info FLW 903 "Scan flops: $swapped swapped, SE on [$scan_enable getName]."
