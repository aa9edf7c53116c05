set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr 10 * $dbu]

set chains [llength [get_ports scan_in*]]
if { $chains == 0 || $chains != [llength [get_ports scan_out*]] } {
  utl::error FLW 911 "scan_in and scan_out do not pair up."
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] == "NULL" } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 912 "[$inst getName] is stitched already."
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# STITCH
# Each chain takes one vertical slab of flops, west to east, and walks it in
# columns, down and up in turn, so that it starts and ends at the north edge
# where its ports are. SDFH has only QN, so every stage inverts.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set first 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set last [expr ($chain + 1) * $count / $chains - 1]
  set slab [lrange $flops $first $last]
  set first [expr $last + 1]

  set west [lindex $slab 0 1]
  set east [lindex $slab end 1]
  set columns [expr max(2, 2 * round(($east - $west) / (2.0 * $column_width)))]
  set pitch [expr max(1.0, ($east - $west + 1.0) / $columns)]
  set ordered {}
  foreach flop $slab {
    lassign $flop inst x y
    set column [expr min($columns - 1, int(($x - $west) / $pitch))]
    set key [expr $column % 2 == 0 ? -$y : $y]
    lappend ordered [list $inst $column $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  puts $report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $ordered] flops"
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "  [$inst getName]"
  }

  # A chain must not end on a synchronizer's first stage, because the shift
  # check would then cross clocks.
  set tail [[lindex $ordered end 0] getName]
  if { [string match -nocase *sync* $tail] } {
    utl::error FLW 914 "Scan chain $chain ends on $tail."
  }

  # The RTL ties scan_out low. The tie cell goes once nothing else uses it.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 913 "Scan chain $chain: [llength $ordered] flops in $columns columns."
}
close $report
