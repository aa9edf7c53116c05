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
# straight down below it to the branch point in the spine, with a buffer at
# least every span where it crosses a channel. Over a slice there are no
# rows, and the root drives the trunk across it alone.
set port [$block findBTerm clk]
set clock_net [$port getNet]
lassign [$port getFirstPinLocation] placed root_x root_y
set root_y [expr {$root_y - 3 * $dbu}]
set sinks [$clock_net getITerms]

proc over_slice {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

set net [add_buffer $master clock_root $root_x $root_y $clock_net]
set segments [expr {int(ceil(double($root_y - $spine_y) / $span))}]
for {set step 1} {$step < $segments} {incr step} {
    set y [expr {$root_y - $step * ($root_y - $spine_y) / $segments}]
    if {[over_slice $root_x $y]} continue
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

# WEST COLUMN GATES
# The registers of the west column take the operand and pass-through buses
# from the ports. Their minimum input delay is 0 ps from the mean clock
# arrival, so a register clocked at that mean through some 500 ps of tree
# misses hold by the derates on it: 126 ps at SS in run top-c2, on 1,232
# inputs, whose delay cells then did not fit the column. These registers
# therefore run ahead of the others, and clock.tcl does not pad them. Behind
# one gate, 738 registers take four buffer levels, 188 ps at SS, so each gate
# in the column is copied, and every copy drives at most TOP_WEST_GATE_SINKS
# registers, taken in order of height, directly from their centre. The copies
# are of the stronger TOP_WEST_GATE_CELL, and the tree builder leaves their
# nets alone: with a tree below them, copies of 24 registers still took two
# buffer levels in run top-c2, and without one an ICGx4 gave 82 ps at 24
# registers, so a copy now drives at most 16. A copy has the gate's own
# inputs, so it passes the same clock pulses.
# A copy's registers also stand within TOP_WEST_GATE_SPAN of each other in
# height. The key-switch queue's registers of one entry are spread over the
# whole east column, and copies of 13 of them reached 114 ps of clock slew at
# SS in trial top-k3.
# A register that legalization left just past the column's edge still counts
# as in the column, or its gate is not copied and its registers are padded.
# The east column's gates, which drive the result, request and pass-through
# output registers, are copied and fed in the same way, so that those port
# registers can stand near the mean clock arrival of all port registers.
set tolerance [expr {round($::env(TOP_WEST_EDGE_TOLERANCE) * $dbu)}]
set column_edge [expr {round($::top(west) * $dbu) + $tolerance}]
set east_edge [expr {round(($::top(width) - $::top(east)) * $dbu) - $tolerance}]
proc column_side {x} {
    upvar column_edge west_edge east_edge east_edge
    if {$x <= $west_edge} { return west }
    if {$x >= $east_edge} { return east }
    return spine
}
set most $::env(TOP_WEST_GATE_SINKS)
set span [expr {round($::env(TOP_WEST_GATE_SPAN) * $dbu)}]
set west_gate_master [[ord::get_db] findMaster $::env(TOP_WEST_GATE_CELL)]
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    set sides {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre $iterm] x y
        dict set sides [column_side $x] 1
        lappend loads [list $iterm $x $y]
    }
    if {[dict size $sides] != 1 || [dict exists $sides spine]} continue
    $inst swapMaster $west_gate_master
    $output setSigType CLOCK
    set loads [lsort -integer -index 2 $loads]
    set count [expr {int(ceil(double([llength $loads]) / $most))}]
    set size [expr {int(ceil(double([llength $loads]) / $count))}]
    set groups {}
    set group {}
    foreach load $loads {
        if {[llength $group] && ([llength $group] >= $size || [lindex $load 2] - [lindex $group 0 2] > $span)} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    lappend groups $group
    for {set part 0} {$part < [llength $groups]} {incr part} {
        set group [lindex $groups $part]
        if {$part == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $west_gate_master "[$inst getName]_copy_$part"]
            set net [odb::dbNet_create $block "[$output getName]_copy_$part"]
            $net setSigType CLOCK
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            [$gate findITerm GCLK] connect $net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
            }
            incr copies
        }
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
        $gate setPlacementStatus PLACED
    }
}
utl::info FLW 973 "Column gates: $copies copies of $::env(TOP_WEST_GATE_CELL), each driving at most $most registers."

# ENABLE TREES
# The copies join the enable and scan enable nets of their gate, which
# placement buffered for one gate, so those nets would run the column's length
# unbuffered (763 ps of slew at the copies' scan enables in run top-r3). The
# gates' pins on each such net get a buffer tree of their own.
proc buffer_tree {net pins master fanout name} {
    set block [ord::get_db_block]
    set level 0
    while {1} {
        set placed [lsort -integer -index 2 [lmap pin $pins {list $pin {*}[lrange [$pin getAvgXY] 1 2]}]]
        set count [expr {int(ceil(double([llength $placed]) / $fanout))}]
        set size [expr {int(ceil(double([llength $placed]) / $count))}]
        set inputs {}
        for {set part 0} {$part < $count} {incr part} {
            set group [lrange $placed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set buffer [odb::dbInst_create $block $master ${name}_${level}_$part]
            set output [odb::dbNet_create $block ${name}_${level}_${part}_net]
            [$buffer findITerm Y] connect $output
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $output
            }
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
            $buffer setPlacementStatus PLACED
            set region [[[lindex $group 0 0] getInst] getGroup]
            if {$region ne "NULL"} { $region addInst $buffer }
            lappend inputs [$buffer findITerm A]
        }
        if {[llength $inputs] <= $fanout} break
        set pins $inputs
        incr level
    }
    foreach input $inputs {
        $input connect $net
    }
    return [llength $inputs]
}

set tree_master [[ord::get_db] findMaster $::env(TOP_WEST_GATE_BUFFER)]
set gate_pins {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $west_gate_master} continue
    foreach pin {ENA SE} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict lappend gate_pins [$net getName] $iterm }
    }
}
set trees 0
dict for {name pins} $gate_pins {
    if {[llength $pins] < 2} continue
    buffer_tree [$block findNet $name] $pins $tree_master $::env(TOP_WEST_GATE_FANOUT) west_gate_tree_$trees
    incr trees
}
utl::info FLW 975 "Column gates: $trees enable and scan enable nets given buffer trees of $::env(TOP_WEST_GATE_BUFFER)."

# The tree builder put the forty gates of the column three and four buffer
# levels below their root, 150 ps at SS, so the gates of the column get a
# feed of their own: roots in the column at the spine, fed from the nearest
# tap, and one buffer for each stretch of at most TOP_WEST_FEED_SPAN of the
# column, which drives the clock pins of the gates in that stretch. A clock
# pin of a gate loads 2 fF, so feeds of the trunk's span, with 27 gates each,
# gave 97 ps at the gates in run top-c2. A feed of 30 gates still reads 80 ps
# on the global routes (trial top-t1), but feeds of at most 16 gates put the
# west column 28 to 34 ps later (trials top-t2 and top-t3), which cost the
# paths that leave the column up to 70 ps of setup. Neither these nets nor
# the gates' own are given to the tree builder.
foreach side {west east} {
    set column_gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        set clock_pin [$inst findITerm CLK]
        if {$output eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[lsearch -exact [lmap column [array names gate_root] {set gate_root($column)}] [$clock_pin getNet]] < 0} continue
        set inside 1
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [column_side [lindex [centre $iterm] 0]] ne $side} { set inside 0 }
        }
        if {$inside} { lappend column_gates [list $clock_pin {*}[centre $clock_pin]] }
    }
    if {![llength $column_gates]} continue

    set nearest 0
    for {set column 1} {$column < [llength $tap_x]} {incr column} {
        set x [lindex $tap_x $column]
        if {($side eq "west" && $x < [lindex $tap_x $nearest]) || ($side eq "east" && $x > [lindex $tap_x $nearest])} {
            set nearest $column
        }
    }
    set column_gates [lsort -integer -index 2 $column_gates]
    set feed_x [expr {[tcl::mathop::+ {*}[lmap gate $column_gates {lindex $gate 1}]] / [llength $column_gates]}]
    set low [lindex $column_gates 0 2]
    set high [lindex $column_gates end 2]
    set feed_span [expr {round($::env(TOP_WEST_FEED_SPAN) * $dbu)}]
    set feeds [expr {max(1, int(ceil(double($high - $low) / $feed_span)))}]
    set groups {}
    for {set feed 0} {$feed < $feeds} {incr feed} {
        set bottom [expr {$low + $feed * ($high - $low) / $feeds}]
        set top [expr {$low + ($feed + 1) * ($high - $low) / $feeds}]
        set group {}
        foreach gate $column_gates {
            set y [lindex $gate 2]
            if {$y >= $bottom && ($y < $top || ($feed == $feeds - 1 && $y <= $top))} { lappend group $gate }
        }
        if {[llength $group]} { lappend groups $group }
    }

    # The feeds south and north of the spine each get a root of their own
    # below the column's root, so that a root drives half of them: one root
    # for seven feeds over 137 um read 56.6 ps at SS in run clean-8. The
    # extra stage also keeps the column near its former arrival, since
    # sign-off's mean counts the column's registers and the port registers
    # of the east column and the spine stand within 36.4 ps of it.
    set column_root [add_buffer $master clock_${side}_$nearest $feed_x $spine_y $tap($nearest)]
    set feed 0
    foreach half {south north} {
        set half_root ""
        foreach group $groups {
            set feed_y [expr {[tcl::mathop::+ {*}[lmap gate $group {lindex $gate 2}]] / [llength $group]}]
            if {($half eq "south") != ($feed_y < $spine_y)} continue
            if {$half_root eq ""} {
                set half_root [add_buffer $master clock_${half}_${side}_$nearest $feed_x $spine_y $column_root]
            }
            set net [add_buffer $master clock_feed_${side}_$feed $feed_x $feed_y $half_root]
            foreach gate $group {
                [lindex $gate 0] disconnect
                [lindex $gate 0] connect $net
            }
            incr feed
        }
    }
    utl::info FLW 974 [format "%s column gates: %d gates on %d feeds from tap %d." $side [llength $column_gates] $feed $nearest]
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
