source $::env(TAC_ROOT)/flow/tac_top/clock_report.tcl

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion

# LONG TREE NETS
# The tree builder joined the free registers by the east tap in two levels,
# and a BUFx12 of the upper level drove 13 leaf buffers over 125 x 54 um:
# 110 ps of slew at its sinks here and 87.3 ps at SS on the routed top (run
# clean-11). The sinks of such a net are split into clusters no wider or
# taller than TOP_TREE_CLUSTER_SPAN, each behind a buffer at its centre, and
# the net is split again with twice the span while its own sinks stay over
# TOP_TREE_SLEW. This comes before the groups are padded, which balances the
# new level.
proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc split_tree_net {net span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set placed {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend placed [list $x $y [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]]
    }
    set parts {}
    set part {}
    foreach entry [lsort -integer -index 0 $placed] {
        lassign $entry x y
        if {[llength $part] && ($x - $x0 > $span * $dbu || max($y1, $y) - min($y0, $y) > $span * $dbu)} {
            lappend parts $part
            set part {}
        }
        if {![llength $part]} {
            set x0 $x
            set y0 $y
            set y1 $y
        }
        lappend part $entry
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    lappend parts $part
    set added 0
    foreach part $parts {
        if {[llength $part] < 2 && [llength $parts] > 1} continue
        set x 0.0
        set y 0.0
        set pins {}
        foreach entry $part {
            set x [expr {$x + [lindex $entry 0]}]
            set y [expr {$y + [lindex $entry 1]}]
            lappend pins [lindex $entry 2]
        }
        set location [list [expr {$x / [llength $part] / $dbu}] [expr {$y / [llength $part] / $dbu}]]
        insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net [get_nets [$net getName]] -load_pins $pins \
            -location $location -buffer_name clock_split -net_name clock_split_net
        incr added
    }
    return $added
}

set split 0
set long_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_* [$net getName]] && [worst_sink_slew $net] > $::env(TOP_TREE_SLEW)} { lappend long_nets $net }
}
foreach net $long_nets {
    set before [worst_sink_slew $net]
    set span $::env(TOP_TREE_CLUSTER_SPAN)
    while {[worst_sink_slew $net] > $::env(TOP_TREE_SLEW) && $span <= 4 * $::env(TOP_TREE_CLUSTER_SPAN)} {
        incr split [split_tree_net $net $span]
        estimate_parasitics -placement
        set span [expr {2 * $span}]
    }
    utl::info FLW 986 [format "%s: sinks at %.1f ps, %.1f ps after the split." [$net getName] $before [worst_sink_slew $net]]
}
utl::info FLW 987 "Tree nets split: [llength $long_nets], with $split buffers."
report_insertion

# REGISTER GROUPS
# The tree builder balances each net that it is given on its own, so the
# registers behind a clock gate come 100 to 200 ps after those on the free
# clock, and a scan chain that passes from one to the other needs hundreds of
# hold buffers. A group is the registers behind one gate, with the gate's
# clock pin as its root, or the free registers on one leaf net, which are
# their own roots.
set ::tree_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set ::tree_pins [sta::sta_to_db_pin $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict set ::tree_pins $iterm $pin }
    }
}

# The tree builder leaves dummy loads, buffers with their output open, to
# balance its nets.
proc registers_below {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            lappend found {*}[registers_below [[[$iterm getInst] getFirstOutput] getNet]]
        } elseif {[dict exists $::tree_pins $iterm]} {
            lappend found [dict get $::tree_pins $iterm]
        }
    }
    return $found
}

proc find_groups {net} {
    set free {}
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set registers [registers_below [[[$iterm getInst] getFirstOutput] getNet]]
            lappend ::tree_groups [list [list [dict get $::tree_pins $iterm]] $registers]
        } elseif {[string match BUF* $master]} {
            find_groups [[[$iterm getInst] getFirstOutput] getNet]
        } elseif {[dict exists $::tree_pins $iterm]} {
            lappend free [dict get $::tree_pins $iterm]
        }
    }
    foreach part [split_by_span $free] { lappend ::tree_groups [list $part $part] }
}

# Free registers that stand further apart than TOP_PAD_GROUP_SPAN (um) in
# either direction are split into groups west to east, so that no pad buffer
# drives a leaf wider than that. In run clean-5 one BUFx12 of a pad chain
# drove seven registers over 137 um (two slice copies' and the configuration's)
# and its clock pins read 64.5 ps at TT, over sign-off's 60 ps.
proc split_by_span {pins} {
    set span [expr {$::env(TOP_PAD_GROUP_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set placed {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend placed [list [get_full_name $pin] $x $y $pin]
    }
    set parts {}
    set part {}
    foreach entry [lsort -integer -index 1 [lsort -index 0 $placed]] {
        lassign $entry name x y pin
        if {[llength $part]} {
            set low [expr {min($y0, $y)}]
            set high [expr {max($y1, $y)}]
            if {$x - $x0 > $span || $high - $low > $span} {
                lappend parts $part
                set part {}
            }
        }
        if {![llength $part]} {
            set x0 $x
            set y0 $y
            set y1 $y
        }
        lappend part $pin
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    if {[llength $part]} { lappend parts $part }
    return $parts
}

proc late_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Sign-off judges port skew against the mean over every register of the
# clock of the arrival midway between early and late, at SS. The SDC's
# helper gives that arrival for every register at once.
proc middle_arrivals {clock} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
        dict set found [get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
    }
    return $found
}

proc mean_of {arrivals pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [dict get $arrivals [get_full_name $pin]]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Pad buffers go ahead of a group's root until the late arrival of its
# registers comes within half a buffer's step of the target.
proc pad_group {root registers target} {
    set step 0
    set pads 0
    while {1} {
        set now [late_mean $registers]
        if {$step > 0 && $target - $now < $step / 2} break
        if {$step == 0 && $target - $now < 10} break
        set previous $now
        if {[llength $root] > 1} {
            set buffer [insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net [get_nets -of_objects [lindex $root 0]] \
                -load_pins $root -buffer_name clock_pad -net_name clock_pad_net]
        } else {
            set buffer [insert_buffer -buffer_cell $::env(TOP_CLOCK_PAD) -load_pins $root \
                -buffer_name clock_pad -net_name clock_pad_net]
        }
        set root [get_pins -of_objects $buffer -filter "direction == input"]
        incr pads
        set step [expr {[late_mean $registers] - $previous}]
        if {$step <= 0} break
    }
    return [list $root $pads]
}

# BALANCE
# Each group of the spine is delayed to the spine's latest group by buffers
# ahead of its root. Free registers first get a tree buffer of their own, so
# that the delay buffers drive one pin. The groups that lie wholly in the west
# column take the input buses from the ports and run ahead of the rest, to
# meet the hold of their inputs (see clock_trunk.tcl), so they are not
# padded. Padded to the latest of them, they lost 40 ps of that lead in run
# top-c2. With the east column padded to the spine, 748 of its 748 judged
# registers lay more than 45.5 ps from sign-off's mean (trial top-k3), since
# the west column pulls that mean early.
# The east column's groups are then padded to that mean and TOP_EAST_OFFSET.
# Padding the east column moves the mean too, so the target is taken again
# after each pass.
set ::column_edge [expr {($::top(west) + $::env(TOP_WEST_EDGE_TOLERANCE)) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set ::east_edge [expr {($::top(width) - $::top(east) - $::env(TOP_WEST_EDGE_TOLERANCE)) * [[ord::get_db_block] getDbUnitsPerMicron]}]
proc group_side {pins} {
    set sides {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        dict set sides [expr {$x <= $::column_edge ? "west" : $x >= $::east_edge ? "east" : "spine"}] 1
    }
    return [expr {[dict size $sides] == 1 ? [lindex [dict keys $sides] 0] : "spine"}]
}
set pads 0
foreach {clock roots} {clk clock_\[rgwe\]*_\[0-9\]* ring_clk clock_ring} {
    set ::tree_groups {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match $roots [$net getName]]} { find_groups $net }
    }
    set spine_target 0
    set west_groups 0
    set east_groups {}
    foreach group $::tree_groups {
        set registers [lindex $group 1]
        switch [group_side $registers] {
            west { incr west_groups }
            east { lappend east_groups $group }
            spine { set spine_target [expr {max($spine_target, [late_mean $registers])}] }
        }
    }

    foreach group $::tree_groups {
        lassign $group root registers
        set side [group_side $registers]
        if {$side eq "spine" || ($side eq "east" && !$west_groups)} {
            incr pads [lindex [pad_group $root $registers $spine_target] 1]
        }
    }

    # A pass moves each east group's late arrival by what its midway arrival
    # lacks, which undershoots by the early derate, so the passes close in
    # from below.
    set east_target 0
    if {$west_groups && [llength $east_groups]} {
        set east_roots {}
        set east_registers {}
        foreach group $east_groups {
            lappend east_roots [lindex $group 0]
            lappend east_registers {*}[lindex $group 1]
        }
        for {set pass 0} {$pass < 4} {incr pass} {
            set arrivals [middle_arrivals $clock]
            set mean [tcl::mathop::/ [tcl::mathop::+ {*}[dict values $arrivals]] [dict size $arrivals]]
            set east_target [expr {$mean + $::env(TOP_EAST_OFFSET)}]
            utl::info FLW 985 [format "%s pass %d: east column %.1f ps midway, mean of the clock's registers %.1f ps, target %.1f ps." \
                $clock $pass [mean_of $arrivals $east_registers] $mean $east_target]
            set added 0
            set roots {}
            foreach group $east_groups root $east_roots {
                set registers [lindex $group 1]
                set late [expr {[late_mean $registers] + $east_target - [mean_of $arrivals $registers]}]
                lassign [pad_group $root $registers $late] root count
                lappend roots $root
                incr added $count
            }
            set east_roots $roots
            incr pads $added
            if {!$added} break
        }
    }
    utl::info FLW 981 [format "%s: register groups padded to %.1f ps late in the spine and %.1f ps midway in the east column, %d of the west column left as built." \
        $clock $spine_target $east_target $west_groups]
}
utl::info FLW 982 "Clock pad buffers: $pads."

# EARLY REGISTERS
# The head entry's limb register (limb_select) starts a full cycle across the
# spine, through the limb table's multiplexer, to the constant copies beside
# each slice, whose gated clocks are not padded. Padded with its group, it
# launched 89 ps after the copies' clock on the global routes of trial top-t1
# (setup -5.9 ps; -35.3 ps in top-k3's sign-off). The registers named in
# TOP_EARLY_REGISTERS are therefore taken back above their group's pad
# buffers. Only the limb table's read follows them, and their own input comes
# from the queue's registers one multiplexer away.
set early 0
set named 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(TOP_EARLY_REGISTERS) [string map {\\ {}} [$inst getName]]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    incr named
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match clock_pad* [[$driver getInst] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    if {$net ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $net
        incr early
    }
}
if {!$named} {
    utl::error FLW 984 "No register matches TOP_EARLY_REGISTERS ($::env(TOP_EARLY_REGISTERS))."
}
utl::info FLW 983 "Registers taken back above their pad buffers: $early of $named."
estimate_parasitics -placement
report_insertion

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree stands, so the SDC was read again above and
# timing is repaired here rather than inside the tree step. The minimum input
# delay of 0 from that mean leaves every input register short of hold by the
# derates on a tree some 500 ps deep, so the kit's hold buffers (HB*), which
# give the most delay for their area, are freed for the repair.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper

# The input registers and their hold buffers crowd the 12 um west column, so
# legalization may move a cell far along it.
detailed_placement -max_displacement {40 120}
estimate_parasitics -placement
report_insertion
report_worst_slack -max
report_worst_slack -min
