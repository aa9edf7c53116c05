# One corner a session: with both corners loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
set stage [string index [file tail $::env(VIEW_SOURCE)] 0]

# The typical view serves sign-off's power and typical corner.
if {$corner eq "typical"} {
    set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEW_SOURCE)

# The SDC is read without set_driving_cell, which write_timing_model would
# count into every arc (25 ps on the clock port).
set folder [file dirname $::env(VIEW_SOURCE)]
foreach candidate [list [file rootname $::env(VIEW_SOURCE)].sdc $folder/3_place.sdc $folder/2_floorplan.sdc] {
    if {[file exists $candidate]} break
}
set input [open $candidate]
set output [open $dir/tac_slice_$corner.sdc w]
foreach line [split [read $input] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $output $line }
}
close $input
close $output
read_sdc $dir/tac_slice_$corner.sdc
source $::env(LAYER_PARASITICS_FILE)

# A routed database is extracted, an earlier one estimated. From the clock
# tree stage on (4_cts and later) the database has its tree.
if {$stage >= 5} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tac_slice_$corner -cell_name tac_slice $dir/tac_slice_$corner.lib

# Before its tree is built the slice clock is one unbuffered net, and the model
# gives its clock pin a clock tree path of well over a nanosecond, which the
# top then takes off every output arc. Such a view keeps the ideal clock of
# placement instead: the two clock tree path arcs are dropped.
if {$stage < 4} {
    set input [open $dir/tac_slice_$corner.lib]
    set lines [split [read $input] \n]
    close $input
    set output [open $dir/tac_slice_$corner.lib w]
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [string trim $line] eq "timing() \{"} { set group {} }
        if {$depth > 0 || [string trim $line] eq "timing() \{"} {
            lappend group $line
            incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
            incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
            if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
                puts $output [join $group \n]
            }
            continue
        }
        puts $output $line
    }
    close $output
}

# The north row is placed mirrored (MX), which a LEF allows only with
# SYMMETRY X, and the abstract is written without one.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/tac_slice.lef
    set input [open $dir/tac_slice.lef]
    set text [read $input]
    close $input
    regsub -line {^(\s*)SIZE .*;$} $text "&\n\\1SYMMETRY X ;" text
    set output [open $dir/tac_slice.lef w]
    puts -nonewline $output $text
    close $output
}
