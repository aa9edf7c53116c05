# PORT BUFFERS
# Each port gets a buffer. Those of the west and east ports join the column
# at their edge, since a buffer in no region would be kept out of it, far
# from its pin. Those of the north ports stay in no region and stand in the
# north margin.
set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
buffer_ports -buffer_cell BUFx6f_ASAP7_75t_R

set die [$block getDieArea]
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} { set port [lindex [$net getBTerms] 0] }
    }
    lassign [$port getFirstPinLocation] placed x y
    set to_west [expr {$x - [$die xMin]}]
    set to_east [expr {[$die xMax] - $x}]
    set to_north [expr {[$die yMax] - $y}]
    if {$to_west <= min($to_east, $to_north)} {
        [$block findGroup west] addInst $inst
    } elseif {$to_east <= $to_north} {
        [$block findGroup east] addInst $inst
    }
    incr added
}
puts "port buffers: $added"
