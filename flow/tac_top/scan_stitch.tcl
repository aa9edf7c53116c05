set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS
# The slices own the first two scan_in bits each, which the RTL connects. The
# top's own chains follow them: every one on clk but the last, which is the
# ring node's on ring_clk.
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr slices }
}
set ports [llength [get_ports {scan_in[*]}]]
if {$ports != [llength [get_ports {scan_out[*]}]]} {
    utl::error FLW 961 "scan_in and scan_out do not pair up."
}
set first_chain [expr {2 * $slices}]
set ring_chain [expr {$ports - 1}]
set clk_chains [expr {$ring_chain - $first_chain}]
if {$clk_chains < 1} {
    utl::error FLW 962 "$ports scan ports leave no chain to the top's own flops."
}

# FLOPS BY CLOCK
proc scan_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            utl::error FLW 963 "[$inst getName] is stitched already."
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    return [lsort -integer -index 1 $flops]
}

set domain(clk) [scan_flops clk]
set domain(ring_clk) [scan_flops ring_clk]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr count }
}
set clocked [expr {[llength $domain(clk)] + [llength $domain(ring_clk)]}]
if {$clocked != $count} {
    utl::error FLW 964 "$count scan flops, but $clocked of them on clk or ring_clk alone."
}

# ORDER
# A chain takes one vertical slab of its domain's flops, west to east, and
# walks it in columns about 10 um wide, down and up in turn, so that it starts
# and ends on the north side of the slab.
proc walk {slab} {
    set width [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set west [lindex $slab 0 1]
    set east [lindex $slab end 1]
    set columns [expr {max(2, 2 * round(($east - $west) / (2.0 * $width)))}]
    set pitch [expr {max(1.0, ($east - $west + 1.0) / $columns)}]
    set ordered {}
    foreach flop $slab {
        lassign $flop inst x y
        set column [expr {min($columns - 1, int(($x - $west) / $pitch))}]
        set key [expr {$column % 2 == 0 ? -$y : $y}]
        lappend ordered [list $inst $column $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lmap flop $ordered {lindex $flop 0}]

    # A chain must not end in a synchronizer, whose first stage would then
    # drive scan_out across clocks. The last flop outside one, which stands
    # close by, is moved to the end.
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match *_sync/* [[lindex $ordered $last] getName]]} break
    }
    if {$last < 0} {
        utl::error FLW 965 "A scan chain holds only synchronizer flops."
    }
    return [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
}

set chains {}
set flops $domain(clk)
set first 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set last [expr {($chain + 1) * [llength $flops] / $clk_chains - 1}]
    lappend chains [expr {$first_chain + $chain}] [walk [lrange $flops $first $last]]
    set first [expr {$last + 1}]
}
lappend chains $ring_chain [walk $domain(ring_clk)]

# BRANCH BUFFERS
# Where a flop's output runs far, the next flop of the chain gets a buffer of
# its own beside it. Hold repair delays a path at its first driver with a
# short load, so on a shared net its delay cells sat on the functional wire
# (a 137 ps hold buffer on a pass-through path 191 ps short of setup in run
# top-r3).
set branch_master [[ord::get_db] findMaster $::env(TOP_SCAN_BRANCH_BUFFER)]
set branch_span [expr {round($::env(TOP_SCAN_BRANCH_SPAN) * $dbu)}]
set branches 0

proc reach {inst net} {
    lassign [$inst getLocation] x y
    set far 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    return $far
}

proc scan_branch {inst net master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $buffer }
    return $branch
}

# STITCH
# SDFH has only QN, so every stage inverts.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach {chain ordered} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    puts $report "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $ordered] flops"
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {[reach $inst $previous] > $branch_span} {
            set previous [scan_branch $inst $previous $branch_master scan_branch_$branches]
            incr branches
        }
        puts $report "  [$inst getName]"
    }

    # The RTL ties scan_out low. The tie cell goes once nothing else uses it.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    utl::info FLW 966 "Scan chain $chain: [llength $ordered] flops, last [[lindex $ordered end] getName]."
}
close $report
utl::info FLW 967 "Scan branch buffers: $branches, for flops whose output runs more than $::env(TOP_SCAN_BRANCH_SPAN) um."
