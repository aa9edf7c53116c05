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

# CHANNEL CLUSTERS
# Repair spaces a long bus's repeaters for the slice that it crosses, and the
# move off the slices then stacks them one after another in the next channel.
# Where a buffer's only load is another buffer within the cluster span, the
# second goes and the first drives its loads, in rounds, so that each cluster
# is one repeater. The clock nets and the port nets are left alone.
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc single_buffer_load {inst span} {
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]]} { return "" }
    set loads [input_loads $output]
    if {[llength $loads] != 1} { return "" }
    set next [[lindex $loads 0] getInst]
    if {[$next isFixed] || [$next isDoNotTouch] || ![string match BUF* [[$next getMaster] getName]]} { return "" }
    set next_output [[$next getFirstOutput] getNet]
    if {$next_output eq "NULL" || [llength [$next_output getBTerms]]} { return "" }
    lassign [$inst getLocation] x y
    lassign [$next getLocation] next_x next_y
    if {abs($x - $next_x) + abs($y - $next_y) > $span} { return "" }
    return $next
}

set block [ord::get_db_block]
set span [expr {round($::env(TOP_CLUSTER_SPAN) * [$block getDbUnitsPerMicron])}]
set removed 0
for {set round 0} {$round < 8} {incr round} {
    set names {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    set gone 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set next [single_buffer_load $inst $span]
        if {$next eq ""} continue
        set output [[$inst getFirstOutput] getNet]
        set next_output [[$next getFirstOutput] getNet]
        set next_loads [input_loads $next_output]
        odb::dbInst_destroy $next
        foreach iterm $next_loads {
            $iterm connect $output
        }
        odb::dbNet_destroy $next_output
        incr gone
    }
    incr removed $gone
    if {$gone == 0} break
}
puts "channel cluster buffers removed: $removed"
