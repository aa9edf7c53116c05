set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set span [expr {round($::env(TOP_TRUNK_SPAN) * $dbu)}]

# A buffer and the net that it drives take the same name, the buffer with a
# suffix, since a netlist cannot declare both under one name.
proc add_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

proc centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# COLUMN TAPS
# Each column's tap stands in the spine, midway between the clk pins of its
# two slices, which both face the spine.
set columns {}
set pin_y {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lassign [centre $iterm] x y
    dict lappend columns $x $iterm
    lappend pin_y $y
}
set spine_y [expr {round(([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2.0)}]
set tap_x [lsort -integer [dict keys $columns]]

# TRUNK
# The root stands by the clk pin in the north margin, and the trunk runs
# straight down the channel below it to the branch point in the spine, with a
# buffer at least every span.
set port [$block findBTerm clk]
set clock_net [$port getNet]
lassign [$port getFirstPinLocation] placed root_x root_y
set root_y [expr {$root_y - 3 * $dbu}]
set sinks [$clock_net getITerms]

set net [add_buffer $master clock_root $root_x $root_y $clock_net]
set segments [expr {int(ceil(double($root_y - $spine_y) / $span))}]
for {set step 1} {$step < $segments} {incr step} {
    set y [expr {$root_y - $step * ($root_y - $spine_y) / $segments}]
    set net [add_buffer $master clock_trunk_$step $root_x $y $net]
}
set branch [add_buffer $master clock_branch $root_x $spine_y $net]

# ARMS
# One arm along the spine to each tap. Every arm has as many buffers as the
# longest needs, spread evenly, so the short arms are padded by buffer delay
# and all taps see the same number of stages.
set stages 1
foreach x $tap_x {
    set stages [expr {max($stages, int(ceil(double(abs($x - $root_x)) / $span)))}]
}
set register_nets {}
set column 0
foreach x $tap_x {
    set net $branch
    for {set step 1} {$step < $stages} {incr step} {
        set arm_x [expr {$root_x + $step * ($x - $root_x) / $stages}]
        set net [add_buffer $master clock_arm_${column}_$step $arm_x $spine_y $net]
    }
    set tap($column) [add_buffer $master clock_tap_$column $x $spine_y $net]
    foreach iterm [dict get $columns $x] {
        $iterm disconnect
        $iterm connect $tap($column)
    }

    # The top's free registers by this tap hang on a net of their own, and its
    # clock gates on another, so that a gate is not one more leaf below the
    # tree of the registers. The tree builder buffers both. The slices' clk
    # pins are left on the tap itself.
    set register_root($column) [add_buffer $master clock_registers_$column \
        [expr {$x + [$master getWidth]}] $spine_y $tap($column)]
    set gate_root($column) [add_buffer $master clock_gates_$column \
        [expr {$x - [$master getWidth]}] $spine_y $tap($column)]
    lappend register_nets [$register_root($column) getName] [$gate_root($column) getName]
    incr column
}

# Every other sink of clk joins the registers or gates of the nearest tap.
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [centre $iterm] x y
    set nearest 0
    for {set column 1} {$column < [llength $tap_x]} {incr column} {
        if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} { set nearest $column }
    }
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect $gate_root($nearest)
    } else {
        $iterm connect $register_root($nearest)
    }
}

# RING CLOCK
# ring_clk gets a root by its pin and one buffer straight below it in the
# spine, from which the tree builder reaches the ring node.
set port [$block findBTerm ring_clk]
set ring_net [$port getNet]
lassign [$port getFirstPinLocation] placed ring_x ring_y
set ring_sinks [$ring_net getITerms]
set net [add_buffer $master clock_ring_root $ring_x [expr {$ring_y - 3 * $dbu}] $ring_net]
set ring [add_buffer $master clock_ring $ring_x $spine_y $net]
foreach iterm $ring_sinks {
    $iterm disconnect
    $iterm connect $ring
}
lappend register_nets [$ring getName]

# TREE NETS
# The tree builder buffers only the nets that it is given, so the nets behind
# the clock gates are listed with the register nets.
set tree_nets {}
set nets $register_nets
while {[llength $nets]} {
    set nets [lassign $nets name]
    lappend tree_nets $name
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set output [[[$iterm getInst] getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend nets [$output getName] }
    }
}
# The tree builder splits its list of nets at spaces and takes each name as
# it stands, so the names go to it joined rather than as a Tcl list.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_BUF_LIST) \
    -sink_clustering_enable -repair_clock_nets]

utl::info FLW 971 [format "Clock trunk: root at (%.2f, %.2f) um, %d trunk segments, %d taps at y %.2f um, %d stages an arm." \
    [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] $segments [llength $tap_x] \
    [expr {double($spine_y) / $dbu}] $stages]
utl::info FLW 972 "Clock tree nets: [llength $tree_nets], of them [llength [lsearch -all -glob $tree_nets clock_*]] register nets."
