# LAYER PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The top's long nets run on M6 and M7 over the slices, so the data
# estimates take those layers. The platform's average (32 ohm/um for data, 51
# for the clock) is near M2's, about three times M6's.
set_wire_rc -signal -layers {M6 M7}

# The router lays the clock tree's leaf nets on M4 and M5. Sized on M6 and
# M7, a leaf net of the tree builder spanned 128 um with one BUFx12 in trial
# top-k3, and its far pins reached 118 ps of slew at SS.
set_wire_rc -clock -layers {M4 M5}

# GEOMETRY
# Die, regions and slice columns in um, from the slice outline and the widths
# in the flow settings. The floorplan, grid and placement steps all read it.
proc grid_step {a b} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {round($a * $dbu)}]
    set y [expr {round($b * $dbu)}]
    set product [expr {$x * $y}]
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    return [expr {double($product / $x) / $dbu}]
}

proc snap {value step {direction nearest}} {
    set count [expr {$value / $step}]
    switch $direction {
        up      { set count [expr {ceil($count - 1e-9)}] }
        down    { set count [expr {floor($count + 1e-9)}] }
        default { set count [expr {round($count)}] }
    }
    return [expr {round($count) * $step}]
}

set slice_master [[ord::get_db] findMaster tac_slice]
set block [ord::get_db_block]
if {$slice_master ne "NULL" && $block ne "NULL"} {
    set ::top(slices) {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $slice_master} { lappend ::top(slices) [$inst getName] }
    }
    set ::top(slices) [lsort -dictionary $::top(slices)]
    set count [llength $::top(slices)]
    if {$count == 0 || $count % 2} { error "tac_top holds $count slices, the floorplan needs an even number" }
    set columns [expr {$count / 2}]

    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getSites] {
            if {[$candidate getClass] eq "CORE" && ![info exists site]} { set site $candidate }
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row [expr {double([$site getHeight]) / $dbu}]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set pitch_m4 [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
    set pitch_m5 [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
    set ::top(x_step) [grid_step $site_width $pitch_m5]
    set ::top(y_step) [grid_step $row $pitch_m4]
    set ::top(row) $row

    set ::top(slice_width) [expr {double([$slice_master getWidth]) / $dbu}]
    set ::top(slice_height) [expr {double([$slice_master getHeight]) / $dbu}]
    set ::top(channel) [snap $::env(TOP_CHANNEL) $::top(x_step) down]
    set west [snap $::env(TOP_WEST_COLUMN) $::top(x_step) up]
    set east [snap $::env(TOP_EAST_COLUMN) $::top(x_step) up]
    set margin [snap $::env(TOP_MARGIN) $::top(y_step) up]
    set spine [snap $::env(TOP_SPINE) $::top(y_step) up]

    # The die is 2:1. If the slices make it too tall, the edge columns widen.
    # Otherwise the spine grows, and gets one more y step, since the north row
    # may move towards it to put its pins on track.
    set slices_width [expr {$columns * $::top(slice_width) + ($columns - 1) * $::top(channel)}]
    set width [expr {$west + $slices_width + $east}]
    set height [expr {2 * $margin + 2 * $::top(slice_height) + $spine + $::top(y_step)}]
    if {$width < 2 * $height} {
        set extra [snap [expr {(2 * $height - $width) / 2}] $::top(x_step) up]
        set west [expr {$west + $extra}]
        set east [expr {$east + $extra}]
        set width [expr {$west + $slices_width + $east}]
        if {$extra > $::top(x_step)} {
            # the outline of the same area that fills a 2:1 die with plain columns
            set fixed_width [expr {$width - 2 * $extra - $columns * $::top(slice_width)}]
            set fixed_height [expr {$height - 2 * $::top(slice_height)}]
            set area [expr {$::top(slice_width) * $::top(slice_height)}]
            set b [expr {2 * $fixed_height - $fixed_width}]
            set slice_height [expr {(-$b + sqrt($b * $b + 16 * $columns * $area)) / 8}]
            utl::warn FLW 950 [format "The edge columns widen by %.1f um each to make the die 2:1.\
                A slice of %.0f x %.0f um would fill it with plain columns." \
                $extra [expr {$area / $slice_height}] $slice_height]
        }
    } else {
        set spine [expr {$spine + [snap [expr {$width / 2 - $height}] $::top(y_step) nearest]}]
    }
    set height [expr {2 * $margin + 2 * $::top(slice_height) + $spine + $::top(y_step)}]

    set ::top(width) $width
    set ::top(height) $height
    set ::top(west) $west
    set ::top(east) $east
    set ::top(margin) $margin
    set ::top(columns) $columns

    # slice sites, west to east; the north row may still move down to its tracks
    set ::top(south_y) $margin
    set ::top(north_y) [expr {$height - $margin - $::top(slice_height)}]
    set ::top(column_x) {}
    for {set column 0} {$column < $columns} {incr column} {
        lappend ::top(column_x) [expr {$west + $column * ($::top(slice_width) + $::top(channel))}]
    }

    set core $::env(TOP_CORE_MARGIN)
    set ::env(DIE_AREA) [list 0 0 $width $height]
    set ::env(CORE_AREA) [list $core $core [expr {$width - $core}] [expr {$height - $core}]]
}
