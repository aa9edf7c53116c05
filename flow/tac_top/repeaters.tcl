# Repair puts repeaters along the straight line of a net, so many land on a
# slice, where there are no rows. Each is moved west or east to the nearest
# channel or column, along its bus, so that legalization has only rows to
# search. A long bus is then repeated at the channel crossings.
proc move_off_slices {} {
    set block [ord::get_db_block]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend slices [$inst getBBox] }
    }

    # the rows stop short of a slice by its halo
    set first [lindex $slices 0]
    set halo [$first xMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$first yMin] && [$box yMax] <= [$first yMax] && [$box xMax] <= [$first xMin]} {
            set halo [expr {min($halo, [$first xMin] - [$box xMax])}]
        }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach slice $slices {
            if {[$box xMax] <= [$slice xMin] - $halo || [$box xMin] >= [$slice xMax] + $halo ||
                [$box yMax] <= [$slice yMin] || [$box yMin] >= [$slice yMax]} continue
            set west [expr {[$slice xMin] - $halo - [$box getDX]}]
            set east [expr {[$slice xMax] + $halo}]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x - $west < $east - $x ? $west : $east}] $y
            incr moved
            break
        }
    }
    puts "cells moved off the slices: $moved"
}

move_off_slices

# A moved repeater stretches the wire before it, so the slew is repaired
# again at the grade's limit, and its new repeaters moved off in turn.
set_dont_use [get_lib_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
move_off_slices
