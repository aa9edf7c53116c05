set setup [lindex $argv 0]
set dir [lindex $argv 1]
source $setup

# The derate lines are those that grade_derate gives each role, caught on
# their way to the timer, so that the files match the flow and sign-off.
set lines {}
proc set_timing_derate {args} {
    lappend ::lines "set_timing_derate [join $args]"
}
proc get_lib_cells {option pattern} {
    return "\[get_lib_cells $pattern\]"
}

# CORNERS
# The slow corner ages every cell in every mode. At the fast corner only
# func_aged ages the clock cells, so it has a file of its own.
file mkdir $dir
foreach {view role mode} {slow slow func typical typical func fast fast func fast_aged fast func_aged} {
    set lines {}
    set ::SIGNOFF_ROLE $role
    grade_derate $mode
    set channel [open $dir/grade_$view.sdc w]
    puts $channel "# Written by flow/common/grade_views.tcl from [file tail $setup], role $role, mode $mode."
    puts $channel "# Times in ps, as the standard-cell Liberty files."
    puts $channel ""
    puts $channel "# DERATES"
    puts $channel [join $lines \n]
    puts $channel ""
    puts $channel "# TRANSITION LIMITS"
    puts $channel "set_max_transition $::grade(data_transition) \[current_design\]"
    puts $channel "set_max_transition -clock_path $::grade(clock_transition) \[all_clocks\]"
    close $channel
}

# TABLE
set levels [lsort [lmap key [array names ::grade trunk,*] {lindex [split $key ,] 1}]]
set channel [open $dir/grade.toml w]
puts $channel "# Written by flow/common/grade_views.tcl from [file tail $setup]."
puts $channel ""
puts $channel "\[slow_corner\]"
puts $channel "volts = $::grade(slow_volts)"
puts $channel "degrees = $::grade(slow_degrees)"
puts $channel ""
puts $channel "\[derate\]"
foreach key {early late late_aged macro_early macro_late macro_late_aged} {
    puts $channel "$key = $::grade($key)"
}
puts $channel "typical_only = \[[join [lmap macro $::grade(typical_only) {expr {"\"$macro\""}}] {, }]\]"
puts $channel ""
puts $channel "\[transition\]"
puts $channel "judged_corner = \"SS\""
puts $channel "data_ps = $::grade(data_transition)"
puts $channel "clock_ps = $::grade(clock_transition)"
puts $channel "kit_ps = $::grade(kit_transition)"
puts $channel ""
puts $channel "\[trunk_layers\]"
foreach level $levels {
    puts $channel "$level = \[[join [lmap layer $::grade(trunk,$level) {expr {"\"$layer\""}}] {, }]\]"
}
close $channel
puts "grade views: [llength [glob $dir/grade_*.sdc]] corner files and grade.toml in $dir"
