# HOLD ON SHORT BRANCHES
# repair_timing -hold delays a path at its driver or its endpoint. Where the
# endpoint's setup slack is held by a second, long path through the same
# gate, it gives up (RSZ-0064): ks_ready into the queue's visible_count[0]
# ended at -12.3 ps in run clean-7, with 112 ps of setup slack on the short
# branch and 46 ps at the endpoint. Each endpoint left under the margin gets
# a delay cell ahead of one load pin of its shortest path. Every pin with
# enough setup slack and every cell, smallest first, is tried, and the
# smallest that meets the margin is kept, else the one that helps most.
proc hold_endpoints {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return $ends
}

# insert_buffer takes its location in um.
proc insert_delay_cell {cell load inst count} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_branch_$count -net_name hold_branch_net_$count]
}

proc remove_delay_cell {name load} {
    set block [ord::get_db_block]
    set cell [$block findInst $name]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set iterm [sta::sta_to_db_pin [get_pins $load]]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
}

proc mend_hold {margin setup_margin cells} {
    set count 0
    set skipped {}
    for {set round 0} {$round < 8} {incr round} {
        set ends [lmap end [hold_endpoints $margin] { expr {$end in $skipped ? [continue] : $end} }]
        if {![llength $ends]} break
        foreach end $ends {
            if {[get_pins -quiet $end] eq ""} {
                lappend skipped $end
                continue
            }
            set path [lindex [find_timing_paths -path_delay min -to [get_pins $end] -group_path_count 1] 0]
            set slack [get_property $path slack]
            if {$slack >= $margin} continue

            # The path's points go stale once the netlist changes, so its
            # load pins are named first.
            set loads {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
                if {[get_property $pin is_register_clock]} continue
                if {[get_property $pin slack_max] < $setup_margin} continue
                lappend loads [get_full_name $pin]
            }

            # trial insertions
            set chosen ""
            set best_hold [expr {$slack + 0.5}]
            set best_rank [llength $cells]
            foreach load $loads {
                set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]]
                set rank 0
                foreach cell $cells {
                    set buffer [get_full_name [insert_delay_cell $cell $load $inst $count]]
                    set setup [get_property [get_pins $buffer/A] slack_max]
                    set hold [get_property [get_pins $end] slack_min]
                    remove_delay_cell $buffer $load
                    if {$setup < $setup_margin} break
                    set met [expr {$hold >= $margin}]
                    set best_met [expr {$best_hold >= $margin}]
                    if {($met && (!$best_met || $rank < $best_rank)) || (!$met && !$best_met && $hold > $best_hold)} {
                        set chosen [list $cell $load $inst $setup]
                        set best_hold $hold
                        set best_rank $rank
                    }
                    if {$met} break
                    incr rank
                }
            }
            if {$chosen eq ""} {
                lappend skipped $end
                continue
            }
            lassign $chosen cell load inst setup
            insert_delay_cell $cell $load $inst $count
            incr count
            utl::info FLW 985 [format "%s: %s ahead of %s, hold %.1f to %.1f ps, setup there %.1f ps." \
                $end $cell $load $slack $best_hold $setup]
        }
    }
    utl::info FLW 986 "Hold on short branches: $count delay cells, [llength $skipped] endpoints left as they are."
    return $count
}
