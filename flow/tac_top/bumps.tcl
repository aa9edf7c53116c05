# Writes the bump map as feed points for the sign-off power sources, from the
# M9 straps of the grid in BUMPS_ODB. The bumps of each rail stand six strap
# pitches apart both ways (38.4 um), the two rails offset by half that, and a
# bump feeds every strap of its net under its 16 um pad at three heights.
read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pad 16.0

foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps($name) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
    set straps($name) [lsort -real -unique $straps($name)]
    if {[llength $straps($name)] < 2} { error "$name has no M9 straps in $::env(BUMPS_ODB)" }
}
set strap_pitch [expr {[lindex $straps(VDD) 1] - [lindex $straps(VDD) 0]}]
set pitch [expr {6 * $strap_pitch}]

# Returns the strap of a net nearest to x.
proc nearest {candidates x} {
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {abs($candidate - $x) < abs($best - $x)} { set best $candidate }
    }
    return $best
}

set output [open $::env(BUMPS_FILE) w]
puts $output "# Written by flow/tac_top/bumps.tcl (make top-bumps) from the top's floorplan."
puts $output "\[power\]"
foreach name {VDD VSS} offset {0.0 0.5} {
    set points {}
    set bumps 0
    set x0 [expr {$width / 2 + ($offset - floor(($width / 2) / $pitch + $offset)) * $pitch}]
    for {set x $x0} {$x <= $width - $pad / 2} {set x [expr {$x + $pitch}]} {
        if {$x < $pad / 2} continue
        set centre [nearest $straps($name) $x]
        set y0 [expr {$height / 2 + ($offset - floor(($height / 2) / $pitch + $offset)) * $pitch}]
        for {set y $y0} {$y <= $height - $pad / 2} {set y [expr {$y + $pitch}]} {
            if {$y < $pad / 2} continue
            incr bumps
            foreach strap $straps($name) {
                if {abs($strap - $centre) > $pad / 2} continue
                foreach dy {-6.0 0.0 6.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
                }
            }
        }
    }
    puts $output "sources.$name = \[[join $points {, }]\]"
    puts "$name: $bumps bumps, [llength $points] feed points, bump pitch $pitch um"
}
close $output
