# usage: tclsh model_checks.tcl PLAIN DERATED OUTPUT
#
# Writes OUTPUT: the timing model PLAIN, whose setup, hold, recovery and
# removal arcs take their values from DERATED, a model of the same block
# and corner written with the grade's derates.
#
# The level above derates a block's model as a cell: OpenSTA scales its
# delay arcs by the level's cell derate (sign-off's sdc check wants one of
# at least 5% on every cell), but no timing check. A model written without
# derates therefore gives the block's inputs setup and hold arcs that carry
# none of the block's own derates on its clock and data paths, and one
# written with them has its delay arcs derated twice. The delay arcs stay
# as PLAIN has them, and the check arcs are DERATED's.
#
# Both models come from the same database and differ only in their values,
# so their pins, timing groups and tables stand in the same order. Any
# difference in that order stops the script.

proc read_model {file} {
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    return $lines
}

# A list of timing groups: pin, related pin, timing type and the indices of
# its value lines.
proc timing_groups {lines file} {
    set groups {}
    set pins {}
    set depth 0
    set group_depth -1
    set index 0
    foreach line $lines {
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> kind name]} {
            lappend pins [list $name [expr {$depth + 1}]]
        } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            if {$group_depth >= 0} {
                error "$file:[expr {$index + 1}]: timing group inside a timing group"
            }
            if {![llength $pins]} {
                error "$file:[expr {$index + 1}]: timing group outside a pin"
            }
            set group [dict create pin [lindex $pins end 0] related "" type "" values {}]
            set group_depth [expr {$depth + 1}]
        } elseif {$group_depth >= 0} {
            if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
                dict set group related $related
            } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> type]} {
                dict set group type $type
            } elseif {[regexp {^\s*values\s*\(} $line]} {
                dict lappend group values $index
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$group_depth >= 0 && $depth < $group_depth} {
            if {[dict get $group type] eq ""} {
                error "$file: a timing group of pin [dict get $group pin] has no timing_type"
            }
            lappend groups $group
            set group_depth -1
        }
        while {[llength $pins] && $depth < [lindex $pins end 1]} {
            set pins [lrange $pins 0 end-1]
        }
        incr index
    }
    if {$depth != 0} {
        error "$file: braces do not balance ($depth open at the end)"
    }
    return $groups
}

lassign $argv plain_file derated_file output_file
if {$output_file eq ""} {
    error "usage: tclsh model_checks.tcl PLAIN DERATED OUTPUT"
}
set plain [read_model $plain_file]
set derated [read_model $derated_file]
set plain_groups [timing_groups $plain $plain_file]
set derated_groups [timing_groups $derated $derated_file]
if {[llength $plain_groups] != [llength $derated_groups]} {
    error "$plain_file has [llength $plain_groups] timing groups, $derated_file [llength $derated_groups]"
}
if {![llength $plain_groups]} {
    error "$plain_file has no timing groups"
}

set taken 0
set checks 0
foreach a $plain_groups b $derated_groups {
    foreach key {pin related type} {
        if {[dict get $a $key] ne [dict get $b $key]} {
            error "timing groups differ: [dict get $a pin] [dict get $a related] [dict get $a type] against\
                   [dict get $b pin] [dict get $b related] [dict get $b type]"
        }
    }
    if {![regexp {^(setup|hold|recovery|removal)_} [dict get $a type]]} continue
    if {[llength [dict get $a values]] != [llength [dict get $b values]] || ![llength [dict get $a values]]} {
        error "[dict get $a pin] [dict get $a type]: the models' tables differ"
    }
    foreach i [dict get $a values] j [dict get $b values] {
        set old [lindex $plain $i]
        set new [lindex $derated $j]
        if {![regexp {\);\s*$} $old] || ![regexp {\);\s*$} $new]} {
            error "[dict get $a pin] [dict get $a type]: a table over several lines is not handled: $old"
        }
        if {[regsub -all {[-0-9.eE+]+} $old {}] ne [regsub -all {[-0-9.eE+]+} $new {}]} {
            error "[dict get $a pin] [dict get $a type]: value lines differ in form: $old / $new"
        }
        lset plain $i $new
        incr taken
    }
    incr checks
}
if {!$checks} {
    error "$plain_file has no setup or hold arcs"
}
set output [open $output_file w]
puts -nonewline $output [join $plain \n]
close $output
puts "model_checks: $checks check arcs ($taken value lines) of [llength $plain_groups] timing groups from [file tail $derated_file]"
