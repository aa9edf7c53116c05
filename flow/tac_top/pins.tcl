# PIN EDGES
# Inputs of the operand and pass-through streams on the west edge, results,
# requests and the pass-through output on the east edge, the rest (ring,
# clocks, resets, test) on the north edge.
set west [get_ports {op_* pt_in_valid}]
set east [get_ports {res_* ks_* pt_out_valid}]
set through [concat [get_ports pt_in_data*] [get_ports pt_out_data*]]
set clock [get_ports clk]
set north {}
foreach port [get_ports *] {
    if {$port ni $west && $port ni $east && $port ni $through && $port ni $clock} { lappend north $port }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*

# PASS-THROUGH BANDS
# Over the slices the top routes east-west on M6 alone. The operand bus runs
# at the height of the slices' west pins, so the pass-through bus is kept to
# the heights of each row above and below them. In run top-r1, with both
# buses in one band, the global router took most of them round the slices
# through the margins and the spine on M2 and M3.
set slice_master [[ord::get_db] findMaster tac_slice]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set operand_low {}
set operand_high {}
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] > 0} continue
            set low [expr {double([$box yMin]) / $dbu}]
            set high [expr {double([$box yMax]) / $dbu}]
            if {$operand_low eq "" || $low < $operand_low} { set operand_low $low }
            if {$operand_high eq "" || $high > $operand_high} { set operand_high $high }
        }
    }
}
set height $::top(slice_height)
set south $::top(south_y)
set north_row $::top(north_y)

# bands from north to south; the north row is mirrored
set bands [list \
    [list [expr {$north_row + $height - $operand_low}] [expr {$north_row + $height}]] \
    [list $north_row [expr {$north_row + $height - $operand_high}]] \
    [list [expr {$south + $operand_high}] [expr {$south + $height}]] \
    [list $south [expr {$south + $operand_low}]]]
set total 0.0
foreach band $bands {
    set total [expr {$total + [lindex $band 1] - [lindex $band 0]}]
}

# Each band takes a share of the bits in proportion to its height, from the
# top bit down, and both edges use the same band for a bit.
set bits [llength [get_ports pt_in_data*]]
set first [expr {$bits - 1}]
foreach band $bands {
    lassign $band low high
    set count [expr {int(round($bits * ($high - $low) / $total))}]
    set last [expr {max($first - $count + 1, 0)}]
    if {$band eq [lindex $bands end]} { set last 0 }
    set inputs {}
    set outputs {}
    for {set bit $first} {$bit >= $last} {incr bit -1} {
        lappend inputs [get_ports "pt_in_data\[$bit\]"]
        lappend outputs [get_ports "pt_out_data\[$bit\]"]
    }
    set region [format "%.3f-%.3f" [expr {$low + 1}] [expr {$high - 1}]]
    set_io_pin_constraint -pin_names $inputs -region left:$region
    set_io_pin_constraint -pin_names $outputs -region right:$region
    utl::info FLW 960 "pt_*_data\[$first:$last\] between $region um"
    set first [expr {$last - 1}]
}

# The clock enters at the north edge above the centre of the column taps
# (clock_trunk.tcl), where its trunk comes down to the spine, so that the arms
# to the first and the last column are equally long. At four columns that is
# the middle channel. At three it is above the middle column's north slice,
# which the trunk crosses on M7: entering at the channel nearest the die
# centre, in run clean-2, the far arm was one and a half column pitches long,
# and the third column's slices were clocked 55 ps after the first's.
set clk_x {}
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getName] eq "clk"} {
        set box [$mterm getBBox]
        set clk_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
if {$clk_x eq ""} { error "[$slice_master getName] has no clk pin" }
set best [expr {([lindex $::top(column_x) 0] + [lindex $::top(column_x) end]) / 2.0 + $clk_x}]

# The pin is on M7, the trunk's own layer, on the M7 track nearest that
# point that clears the grid's M7 straps. On M5, as the pin placer had put
# it, the wire from the pin to the root buffer ran on M4 and M5 (runs
# clean-5 and clean-6).
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set clearance [expr {round(0.2 * $dbu)}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m7} { lappend straps [list [$box xMin] [$box xMax]] }
        }
    }
}
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_pitch
set track [expr {round(($best * $dbu - $track_origin) / double($track_pitch))}]
for {set step 0} {$step < 200} {incr step} {
    set x [expr {$track_origin + ($track + ($step % 2 ? -($step + 1) / 2 : $step / 2)) * $track_pitch}]
    set clear 1
    foreach strap $straps {
        lassign $strap low high
        if {$x > $low - $clearance && $x < $high + $clearance} { set clear 0 }
    }
    if {$clear} break
}
if {!$clear} { error "no M7 track near [format %.2f $best] um clears the straps" }
place_pin -pin_name clk -layer M7 -location [list [expr {double($x) / $dbu}] [expr {double([[$block getDieArea] yMax]) / $dbu}]] \
    -pin_size {0.032 0.6} -force_to_die_boundary
