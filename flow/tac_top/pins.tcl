# PIN EDGES
# Inputs of the operand and pass-through streams on the west edge, results,
# requests and the pass-through output on the east edge, the rest (ring,
# clocks, resets, test) on the north edge.
set west [get_ports {op_* pt_in_*}]
set east [get_ports {res_* ks_* pt_out_*}]
set clock [get_ports clk]
set north {}
foreach port [get_ports *] {
    if {$port ni $west && $port ni $east && $port ni $clock} { lappend north $port }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*

# The clock enters at the north end of the channel nearest the die centre,
# where its trunk comes down to the spine.
set centre [expr {$::top(width) / 2}]
set best {}
for {set column 1} {$column < $::top(columns)} {incr column} {
    set middle [expr {[lindex $::top(column_x) $column] - $::top(channel) / 2}]
    if {$best eq "" || abs($middle - $centre) < abs($best - $centre)} { set best $middle }
}
set_io_pin_constraint -pin_names $clock -region top:[expr {$best - 1}]-[expr {$best + 1}]
