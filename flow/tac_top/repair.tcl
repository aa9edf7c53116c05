# REGIONS
# The regions have placed the units. They are removed before repair, since
# legalization would keep every repeater that joins no region out of them,
# far from the cells that it serves, and slowly.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Placement leaves a port buffer anywhere in its column, up to the column's
# width from its pin. Each is moved next to its pin, so that repair sees the
# wire from the register to the pin and legalization keeps it there.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    lassign [$bterm getFirstPinLocation] placed x y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
        set master [$inst getMaster]
        set left [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set bottom [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $left $bottom
    }
}

# SCAN ENABLE TREE
# scan_en reaches every flop and the slices. Design repair strings such a net
# along one chain of some sixty repeaters (2.9 ns), so the net gets a tree
# first. Its loads are grouped by location, a few dozen to a buffer at their
# centre, and the buffers again, until the port drives one group.
proc build_tree {net master fanout} {
    set block [ord::get_db_block]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set level 0
    while {[llength $loads] > $fanout} {
        set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
        set strips [expr {int(ceil(sqrt($groups)))}]
        set located [lsort -integer -index 1 [lmap iterm $loads {
            lassign [$iterm getAvgXY] found x y
            list $iterm $x $y
        }]]
        set per_strip [expr {int(ceil(double([llength $located]) / $strips))}]
        set next {}
        set index 0
        for {set first 0} {$first < [llength $located]} {incr first $per_strip} {
            set strip [lsort -integer -index 2 [lrange $located $first [expr {$first + $per_strip - 1}]]]
            for {set start 0} {$start < [llength $strip]} {incr start $fanout} {
                set group [lrange $strip $start [expr {$start + $fanout - 1}]]
                set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
                set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
                set name [$net getName]_tree_${level}_$index
                set buffer [odb::dbInst_create $block $master ${name}_buffer]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set branch [odb::dbNet_create $block $name]
                [$buffer findITerm Y] connect $branch
                foreach load $group {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $branch
                }
                [$buffer findITerm A] connect $net
                lappend next [$buffer findITerm A]
                incr index
            }
        }
        set loads $next
        incr level
    }
    utl::info FLW 941 "[$net getName]: tree of $level levels."
}

set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
build_tree [[$port_buffer getFirstOutput] getNet] [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] 24

# LONG WIRES
# The long nets of the top (the pass-through and operand buses, the results
# and the drain fan-out) cross one or more slice widths of M6, and take
# repeaters of BUFx6f and stronger only.
set_dont_use [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Design repair spaces repeaters on a long wire by an estimate of its slew
# some two and a half times what timing then reads: BUFx6f every 36 um of M6,
# where BUFx12f 85 um apart read 35 ps. Long wires are repaired first against
# 200 ps, and the flow's own repair then meets the grade's limit on the rest.
source $::env(TAC_ROOT)/build/grade/grade_setup.tcl
set_max_transition 200 [current_design]
repair_design
set_max_transition $::grade(data_transition) [current_design]
