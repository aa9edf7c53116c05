# Returns a slice origin on the row grid, at or just below y, at which the
# slice's pins on its first horizontal layer land on that layer's tracks. A
# mirrored copy needs this, since its pins then count from its north edge.
proc on_track {master orient x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getDirection] eq "HORIZONTAL"} {
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    break
                }
            }
            if {[info exists pin_y]} break
        }
        if {[info exists pin_y]} break
    }
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_origin count track_step
    set row [expr {round($::top(row) * $dbu)}]
    set core_y [[$block getCoreArea] yMin]
    set origin [expr {$core_y + (round($y * $dbu) - $core_y) / $row * $row}]
    for {set tries 0} {$tries < 64} {incr tries} {
        if {$orient eq "MX"} {
            set track_y [expr {$origin + [$master getHeight] - $pin_y}]
        } else {
            set track_y [expr {$origin + $pin_y}]
        }
        if {($track_y - $track_origin) % $track_step == 0} {
            return [list $x [expr {double($origin) / $dbu}]]
        }
        set origin [expr {$origin - $row}]
    }
    error "no row puts the pins of [$master getName] on the [$layer getName] tracks"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICES
# The first half of the slices forms the north row (MX) and the second half
# the south row (R0), each west to east, so that every north edge faces the
# spine and west stays west.
set columns $::top(columns)
set index 0
foreach name $::top(slices) {
    set inst [$block findInst $name]
    set column [expr {$index % $columns}]
    if {$index < $columns} {
        set location [on_track [$inst getMaster] MX [lindex $::top(column_x) $column] $::top(north_y)]
        place_macro -macro_name $name -location $location -orientation MX
    } else {
        set location [on_track [$inst getMaster] R0 [lindex $::top(column_x) $column] $::top(south_y)]
        place_macro -macro_name $name -location $location -orientation R0
    }
    set placed [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    foreach want $location have $placed {
        if {abs($want - $have) > 1e-6} { error "$name was moved from $location to $placed" }
    }
    $inst setPlacementStatus FIRM
    incr index
}

# REGIONS
# Spine between the rows, and the two edge columns, over the core height.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
lassign $core_box core_left core_bottom core_right core_top
set spine_bottom [expr {$::top(south_y) + $::top(slice_height)}]
set spine_top [expr {double([lindex [[$block findInst [lindex $::top(slices) 0]] getLocation] 1]) / $dbu}]
set east_left [expr {$::top(width) - $::top(east)}]
set area(west)  [list $core_left $core_bottom $::top(west) $core_top]
set area(east)  [list $east_left $core_bottom $core_right $core_top]
set area(spine) [list $::top(west) $spine_bottom $east_left $spine_top]
puts [format "spine %.3f um between the rows" [expr {$spine_top - $spine_bottom}]]

foreach name {west east spine} {
    set region($name) [odb::dbRegion_create $block $name]
    $region($name) setRegionType INCLUSIVE
    odb::dbBox_create $region($name) {*}[lmap value $area($name) {expr {round($value * $dbu)}}]
    set group($name) [odb::dbGroup_create $region($name) $name]
}

# UNITS
# Each cell goes to the region of the first pattern that its name matches, by
# the RTL instance names of the units. The pass-through is split between the
# columns by its stage names, and its unnamed glue (the gate enables and the
# valid resets) goes with the stage that it drives. The clk reset's copies for
# the columns stand in them, and its test-mode selects go with what they
# drive. The rest of the top, its reset synchronizers and glue, goes to the
# spine with the sequencer. Names carry escaped brackets in the database.
set units {
    clk_reset_sync/release_copy*\\\[0*  west
    clk_reset_sync/release_copy*\\\[2*  east
    clk_reset_sync/_*       driven
    operand_in/*            west
    pass_through/west_*     west
    pass_through/east_*     east
    pass_through/pt_out_*   east
    pass_through/*          driven
    result_out/*            east
    ks_queue/*              east
    group_seq/*             spine
    scale_tracker/*         spine
    configuration/*         spine
    ring_node/*             spine
    ring_bridge/*           spine
}
set driven {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set name [$inst getName]
    set where spine
    foreach {pattern side} $units {
        if {[string match $pattern $name]} {
            set where $side
            break
        }
    }
    if {$where eq "driven"} {
        lappend driven $inst
    } else {
        $group($where) addInst $inst
    }
}

# Glue cells may drive other glue, so the assignment runs until it settles.
while {[llength $driven]} {
    set waiting {}
    foreach inst $driven {
        set where ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                set sink_group [[$sink getInst] getGroup]
                if {$sink_group ne "NULL" && $where eq ""} { set where $sink_group }
            }
        }
        if {$where eq ""} {
            lappend waiting $inst
        } else {
            $where addInst $inst
        }
    }
    if {[llength $waiting] == [llength $driven]} {
        foreach inst $waiting { $group(east) addInst $inst }
        break
    }
    set driven $waiting
}

foreach name {west east spine} {
    puts "region $name: [llength [$group($name) getInsts]] cells in $area($name)"
}
