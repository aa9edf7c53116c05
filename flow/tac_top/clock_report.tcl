# Insertion delay from the clock ports, late at the slow corner. A slice's
# registers add the clock tree path of its view to the arrival at its clk pin.
proc report_insertion {} {
    set view [open $::env(SLICE_SLOW_LIB)]
    set text [read $view]
    close $view
    set inside {}
    set arc {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    foreach kind {min max} {
        if {[regexp $kind$arc $text -> time]} {
            dict set inside $kind $time
        } else {
            dict set inside $kind 0
        }
    }

    foreach clock {clk ring_clk} {
        set times {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
            lappend times [get_property $pin arrival_max_rise]
        }
        set times [lsort -real $times]
        puts [format "%s registers: %d, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] \
            [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }

    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend arrivals $late
        puts [format "  %s clk pin %.1f ps late, %.1f early, registers %.1f to %.1f ps" [$inst getName] $late $early \
            [expr {$late + [dict get $inside min]}] [expr {$late + [dict get $inside max]}]]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "slices: clk pins %.1f to %.1f ps, skew across slices %.1f ps, slice registers up to %.1f ps" \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
        [expr {[lindex $arrivals end] + [dict get $inside max]}]]
}
