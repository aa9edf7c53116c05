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
