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
  if { ![regsub {^DFFHQN} $master_name SDFH scan_name] } {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 901 "No scan twin $scan_name for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      lappend nets $pin $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if { $plain > 0 } {
  utl::error FLW 902 "$plain flops have no scan twin."
}
utl::info FLW 903 "Scan flops: $swapped swapped, SE on [$scan_enable getName]."
