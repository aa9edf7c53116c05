# One corner a session: with both corners loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the level above.
set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
set stage [string index [file tail $::env(VIEW_SOURCE)] 0]

# The typical view serves sign-off's power and typical corner. Its macro
# views are VIEW_TYPICAL_LIBS where given, since the top's ADDITIONAL_LIBS
# hold the slice's slow view.
if {$corner eq "typical"} {
    set macros $::env(ADDITIONAL_LIBS)
    if {[info exists ::env(VIEW_TYPICAL_LIBS)]} {
        set macros $::env(VIEW_TYPICAL_LIBS)
    }
    set libs [concat $::env(TC_NLDM_LIB_FILES) $macros]
} else {
    set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEW_SOURCE)
set design [[ord::get_db_block] getName]

# VIEW_SDC, else the database's own constraints
if {[info exists ::env(VIEW_SDC)]} {
    set constraints $::env(VIEW_SDC)
} else {
    set folder [file dirname $::env(VIEW_SOURCE)]
    foreach constraints [list [file rootname $::env(VIEW_SOURCE)].sdc $folder/3_place.sdc $folder/2_floorplan.sdc] {
        if {[file exists $constraints]} break
    }
}

# set_driving_cell is skipped while the constraints are read, because
# write_timing_model would count the driving cell into every arc (25 ps on the
# clock port). It may come from a file that the SDC sources.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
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

write_timing_model -library_name ${design}_$corner -cell_name $design $dir/${design}_$corner.lib

# Before its tree is built the clock is one unbuffered net, and the model
# gives its clock pin a clock tree path of well over a nanosecond, which the
# level above then takes off every output arc. Such a view keeps the ideal
# clock of placement instead: the two clock tree path arcs are dropped.
if {$stage < 4} {
    set input [open $dir/${design}_$corner.lib]
    set lines [split [read $input] \n]
    close $input
    set output [open $dir/${design}_$corner.lib w]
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

# The abstract is written without SYMMETRY, so VIEW_SYMMETRY adds one.
# Its obstructions leave a strip of 0.139 um along the south edge open, where
# the top's wires met the slice's layout in run top-r1 (four shorts), so
# each obstruction is widened to the whole outline.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef
    set input [open $dir/$design.lef]
    set text [read $input]
    close $input
    regexp -line {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;$} $text -> width height
    set start [string first "  OBS" $text]
    if {$start >= 0} {
        set obstructions [string range $text $start end]
        regsub -all -line {^(\s*)RECT .*;$} $obstructions "\\1RECT 0 0 $width $height ;" obstructions
        set text [string replace $text $start end $obstructions]
    }
    if {[info exists ::env(VIEW_SYMMETRY)]} {
        regsub -line {^(\s*)SIZE .*;$} $text "&\n\\1SYMMETRY $::env(VIEW_SYMMETRY) ;" text
    }
    set output [open $dir/$design.lef w]
    puts -nonewline $output $text
    close $output
}
