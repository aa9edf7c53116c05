# One corner a session: with both corners loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the level above.
set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
set stage [string index [file tail $::env(VIEW_SOURCE)] 0]
set view [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $corner}]
set outputs [expr {[info exists ::env(VIEW_OUTPUTS)] ? $::env(VIEW_OUTPUTS) : "lib lef"}]

# The typical view serves sign-off's power and typical corner. Its macro
# views are VIEW_TYPICAL_LIBS where given, since the top's ADDITIONAL_LIBS
# hold the slice's slow view. VIEW_MACRO_LIBS replaces the macro views of
# every corner.
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
    set kit [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
    set libs [concat $::env($kit) $::env(VIEW_MACRO_LIBS)]
} elseif {$corner eq "typical"} {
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

# VIEW_SPEF and VIEW_ROLE are given for the hand-off. The level's own SPEF is
# read ahead of the constraints, so that the port budgets find the same mean
# clock arrival as sign-off, and the grade's derates take the corner's role
# as sign-off names it.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
}
if {[info exists ::env(VIEW_ROLE)]} {
    set ::SIGNOFF_ROLE $::env(VIEW_ROLE)
}

# set_driving_cell is skipped while the constraints are read for a Liberty
# view, because write_timing_model would count the driving cell into every arc
# (25 ps on the clock port). It may come from a file that the SDC sources.
if {"lib" in $outputs} {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
}
read_sdc $constraints
if {"lib" in $outputs} {
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
}

# The hand-off SDC of a mode leaves the derates to the grade's file of each
# corner.
if {"sdc" in $outputs} {
    set_propagated_clock [all_clocks]
    unset_timing_derate
    write_sdc -no_timestamp $dir/${design}_$view.sdc
}
if {"lib" ni $outputs} {
    exit 0
}
source $::env(LAYER_PARASITICS_FILE)

# A routed database is extracted, an earlier one estimated. From the clock
# tree stage on (4_cts and later) the database has its tree.
if {[info exists ::env(VIEW_SPEF)]} {
    # read above
} elseif {$stage >= 5} {
    # The timer sees extracted wires only through a SPEF. Without the round
    # trip the slice's model held no wire delay at all, and its latest clock
    # arrival read 251.8 ps against 309.1 ps from the routed SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $dir/${design}_$view.spef
    read_spef $dir/${design}_$view.spef
    file delete $dir/${design}_$view.spef
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# DERATES
# write_timing_model leaves set_timing_derate out of the model, so a hand-off
# view (VIEW_MODE given) takes the grade's derates of its role and mode as
# annotated delays: each cell arc and wire is written to SDF, scaled by its
# early and late factor and read back. The cells at the ports and the wires
# to output ports are left to the delay calculator, so that the model's
# tables still follow the port's slew and load, and the wires from input
# ports keep their calculated delay. These go into the view underated.
if {[info exists ::env(VIEW_MODE)]} {
    set factors {}
    rename set_timing_derate set_timing_derate_kept
    proc set_timing_derate {args} {
        set side [expr {"-early" in $args ? "early" : "late"}]
        if {[string is double -strict [lindex $args end]]} {
            set kind [expr {"-net_delay" in $args ? "net" : "-clock" in $args ? "clock" : "cell"}]
            dict set ::factors $kind,$side [lindex $args end]
        } else {
            foreach cell [lindex $args end] {
                dict set ::factors [get_name $cell],$side [lindex $args end-1]
            }
        }
    }
    grade_derate $::env(VIEW_MODE)
    rename set_timing_derate {}
    rename set_timing_derate_kept set_timing_derate
    foreach side {early late} {
        if {![dict exists $factors clock,$side]} {
            dict set factors clock,$side [dict get $factors cell,$side]
        }
    }

    # Cells of the clock network drive a pin that carries a clock.
    set block [ord::get_db_block]
    set kinds {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict set kinds [$inst getName] block
            continue
        }
        if {[dict exists $factors $master,late]} {
            dict set kinds [$inst getName] $master
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
                [llength [get_property [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]] clocks]]} {
                dict set kinds [$inst getName] clock
                break
            }
        }
    }
    set boundary {}
    foreach term [$block getBTerms] {
        if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        foreach iterm [[$term getNet] getITerms] {
            dict set boundary [[$iterm getInst] getName] 1
        }
    }

    # SDF escapes a slash within a name. The clock tree's buffers carry an
    # escaped slash in their own names and are read back as written. Any other
    # name with a slash is a cell of a module and is read back unescaped.
    # odb_name gives the database's name and whether it has an escaped slash.
    proc odb_name {name} {
        if {![dict exists $::flat $name]} {
            set candidate $name
            dict set ::flat $name [list [string map {\\/ /} [regsub -all {\\([^/])} $name {\1}]] 0]
            for {set level 0} {$level < 3} {incr level} {
                if {[[ord::get_db_block] findInst $candidate] ne "NULL"} {
                    dict set ::flat $name [list $candidate [expr {[string first \\/ $candidate] >= 0}]]
                    break
                }
                set candidate [regsub -all {\\(.)} $candidate {\1}]
            }
        }
        return [dict get $::flat $name]
    }
    proc sdf_name {name} {
        if {[string first \\/ $name] < 0} {
            return $name
        }
        set cell $name
        regexp {^(.*[^\\])/[^/]+$} $name -> cell
        return [expr {[lindex [odb_name $cell] 1] ? $name : [string map {\\/ /} $name]}]
    }
    set flat {}

    write_sdf -no_timestamp -digits 4 $dir/${design}_$view.sdf
    set input [open $dir/${design}_$view.sdf]
    set lines [split [read $input] \n]
    close $input
    set output [open $dir/${design}_$view.sdf w]
    set instance ""
    set scaled 0
    set cell {}
    foreach line $lines {
        if {[regexp {^ \(CELL\s*$} $line]} {
            set cell [list $line]
            set skip 0
            continue
        }
        if {[regexp {^\s*\(INSTANCE\s*(.*)\)\s*$} $line -> instance]} {
            set line [string map [list $instance [sdf_name $instance]] $line]
            set instance [lindex [odb_name $instance] 0]
            set skip [dict exists $boundary $instance]
        }
        set kind ""
        if {[regexp {^(\s*\(INTERCONNECT )(\S+) (\S+)( .*)$} $line -> head from to tail]} {
            if {[string first / $to] < 0} {
                continue
            }
            set line "$head[sdf_name $from] [sdf_name $to]$tail"
            set kind [expr {[string first / $from] < 0 ? "" : "net"}]
        } elseif {[string match *(IOPATH* $line]} {
            set kind [expr {[dict exists $kinds $instance] ? [dict get $kinds $instance] : "cell"}]
        }
        if {$kind eq "block"} {
            # a hard macro's view carries its own derates
            set kind ""
        }
        if {$kind ne ""} {
            set early [dict get $factors $kind,early]
            set late [dict get $factors $kind,late]
            set text ""
            while {[regexp -indices {\(([-0-9.]+):([-0-9.]*):([-0-9.]+)\)} $line all first middle last]} {
                append text [string range $line 0 [expr {[lindex $all 0] - 1}]]
                append text [format "(%.4f::%.4f)" [expr {$early * [string range $line {*}$first]}] \
                    [expr {$late * [string range $line {*}$last]}]]
                set line [string range $line [expr {[lindex $all 1] + 1}] end]
            }
            set line "$text$line"
            incr scaled
        }

        # cells at the ports dropped whole
        if {[llength $cell]} {
            lappend cell $line
            if {[regexp {^ \)\s*$} $line]} {
                if {!$skip} {
                    puts $output [join $cell \n]
                }
                set cell {}
            }
            continue
        }
        puts $output $line
    }
    close $output
    puts "derates: [join [lmap {key value} $factors {expr {"$key $value"}}] {, }]"
    puts "derates: $scaled arcs and wires scaled, [dict size $boundary] cells at the ports left as calculated"
    read_sdf $dir/${design}_$view.sdf
    report_annotated_delay -cell -net
    file delete $dir/${design}_$view.sdf
}

write_timing_model -library_name ${design}_$view -cell_name $design $dir/${design}_$view.lib

# Before its tree is built the clock is one unbuffered net, and the model
# gives its clock pin a clock tree path of well over a nanosecond, which the
# level above then takes off every output arc. Such a view keeps the ideal
# clock of placement instead: the two clock tree path arcs are dropped.
if {$stage < 4} {
    set input [open $dir/${design}_$view.lib]
    set lines [split [read $input] \n]
    close $input
    set output [open $dir/${design}_$view.lib w]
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
if {$corner eq "slow" && "lef" in $outputs} {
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
