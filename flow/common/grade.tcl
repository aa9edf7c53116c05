proc fail {message} {
    puts stderr "grade: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

# One simple attribute of a Liberty library header, as written.
proc liberty_attribute {text name path} {
    if {![regexp "\\m$name\\s*:\\s*\"?(\[^;\"\]+)\"?\\s*;" $text -> value]} { fail "no $name in $path" }
    return [string trim $value]
}

# Seconds per unit of a Liberty time_unit such as "1ps".
proc time_scale {unit path} {
    if {![regexp {^(\d+)(ps|ns)$} $unit -> count suffix]} { fail "unknown time_unit $unit in $path" }
    return [expr {$count * ($suffix eq "ps" ? 1e-12 : 1e-9)}]
}

proc need_number {value what} {
    if {![string is double -strict $value]} { fail "$what is not a number: $value" }
    return $value
}

if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
set kit [file join $::env(FLOW_HOME) platforms asap7]
set nldm [file join $kit lib NLDM]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set out [file join $root build grade grade_setup.tcl]

# CORNERS
# The slow view must be the sign-off corner of the grade, SS at 0.63 V and 100 C.
foreach corner {SS TT FF} {
    set path [lindex [glob -nocomplain [file join $nldm asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
    if {$path eq ""} { fail "no $corner view of the RVT buffers in $nldm" }
    set text [read_text $path]
    set volts($corner) [need_number [liberty_attribute $text nom_voltage $path] "$corner nom_voltage"]
    set degrees($corner) [need_number [liberty_attribute $text nom_temperature $path] "$corner nom_temperature"]
}
if {$volts(SS) != 0.63 || $degrees(SS) != 100} { fail "the SS view is at $volts(SS) V and $degrees(SS) C, not 0.63 V and 100 C" }

# UNITS
# The SDC is written in the units of the first Liberty file read, which is a standard-cell one.
set buffers [lindex [glob [file join $nldm asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]] 0]
set buffer_text [read_text $buffers]
set time_unit [liberty_attribute $buffer_text time_unit $buffers]
if {$time_unit ne "1ps"} { fail "standard cells are timed in $time_unit, the SDC assumes 1ps" }
if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $buffer_text]} { fail "standard-cell capacitance is not in fF in $buffers" }

# TRANSITION LIMITS
# The grade may only tighten the kit, so each limit is the smaller of the two.
set kit_transition {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
        set paths [glob -nocomplain [file join $nldm asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
        if {![llength $paths]} { fail "no SS view of $family $vt in $nldm" }
        foreach path $paths {
            set text [read_text $path]
            set scale [expr {[time_scale [liberty_attribute $text time_unit $path] $path] / 1e-12}]
            set values [regexp -all -inline {(?:default_)?max_transition\s*:\s*([0-9.eE+-]+)\s*;} $text]
            if {![llength $values]} { fail "no max_transition in $path" }
            foreach {match value} $values {
                lappend kit_transition [expr {[need_number $value "max_transition in $path"] * $scale}]
            }
        }
    }
}
set kit_transition [tcl::mathfunc::min {*}$kit_transition]
set data_transition [expr {min(80.0, $kit_transition)}]
set clock_transition [expr {min(50.0, $kit_transition)}]

# TYPICAL-ONLY MACROS
# A macro with no SS or FF view, at the typical corner's voltage, is timed from its one view.
set typical_only {}
foreach macro {fakeregfile_128x64} {
    set views [glob -nocomplain [file join $nldm ${macro}*.lib]]
    if {[llength $views] != 1} { fail "expected one view of $macro, found [llength $views]" }
    set text [read_text [lindex $views 0]]
    set voltage [need_number [liberty_attribute $text nom_voltage [lindex $views 0]] "$macro nom_voltage"]
    if {$voltage != $volts(TT)} { fail "$macro is characterised at $voltage V, not at the typical $volts(TT) V" }
    lappend typical_only $macro
}

# DERATES
# Ageing raises the nominal delay of a cell and the OCV spread is taken about that aged delay, so the two factors
# multiply (1.05 x 1.06 = 1.113), which is also the tighter of the product and the sum (1.11). Wires do not age,
# so nets keep the plain OCV derate at every corner.
set ocv 0.05
set end_of_life 0.06
set typical_view 0.10
set early [expr {1.0 - $ocv}]
set late [expr {1.0 + $ocv}]
set late_aged [expr {(1.0 + $ocv) * (1.0 + $end_of_life)}]
set macro_early [expr {1.0 - $typical_view}]
set macro_late [expr {1.0 + $typical_view}]
set macro_late_aged [expr {(1.0 + $typical_view) * (1.0 + $end_of_life)}]

# TRUNK LAYERS
set lef [file join $kit lef asap7_tech_1x_201209.lef]
set layer ""
foreach line [split [read_text $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set type($layer) ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\w+)} $line -> value]} {
        set type($layer) $value
    } elseif {$layer ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> value]} {
        set direction($layer) $value
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
foreach {level layers} {tac_top {M6 M7} tac_slice {M4 M5}} {
    foreach layer $layers {
        if {![info exists type($layer)] || $type($layer) ne "ROUTING" || ![info exists direction($layer)]} {
            fail "$layer is no routing layer in $lef"
        }
    }
    lassign $layers first second
    if {$direction($first) ne "HORIZONTAL" || $direction($second) ne "VERTICAL"} {
        fail "$level trunk layers $layers are $direction($first) and $direction($second), not horizontal then vertical"
    }
    set trunk($level) $layers
}

# PORT DRIVER AND LOAD
set driver BUFx4_ASAP7_75t_R
set start [string first "cell ($driver)" $buffer_text]
if {$start < 0} { fail "no $driver in $buffers" }
set end [string first "\n  cell (" $buffer_text [expr {$start + 1}]]
if {$end < 0} { set end [string length $buffer_text] }
set driver_body [string range $buffer_text $start $end]
if {![regexp {pin \((\w+)\)\s*\{\s*direction\s*:\s*output\s*;} $driver_body -> driver_pin]} { fail "no output pin on $driver" }
set load 10.0

# WRITE
file mkdir [file dirname $out]
set channel [open $out.tmp w]
puts $channel "# Written by flow/common/grade.tcl from $kit."
puts $channel "# Times in ps and capacitances in fF, as the standard-cell Liberty files."
puts $channel ""
puts $channel "# SLOW CORNER"
puts $channel [list set ::grade(slow_volts) $volts(SS)]
puts $channel [list set ::grade(slow_degrees) $degrees(SS)]
puts $channel ""
puts $channel "# DERATES"
puts $channel [list set ::grade(early) $early]
puts $channel [list set ::grade(late) $late]
puts $channel [list set ::grade(late_aged) [format %.4f $late_aged]]
puts $channel [list set ::grade(typical_only) $typical_only]
puts $channel [list set ::grade(macro_early) $macro_early]
puts $channel [list set ::grade(macro_late) $macro_late]
puts $channel [list set ::grade(macro_late_aged) [format %.4f $macro_late_aged]]
puts $channel ""
puts $channel "# TRANSITION LIMITS"
puts $channel [list set ::grade(kit_transition) [format %g $kit_transition]]
puts $channel [list set ::grade(data_transition) [format %g $data_transition]]
puts $channel [list set ::grade(clock_transition) [format %g $clock_transition]]
puts $channel ""
puts $channel "# TRUNK LAYERS"
foreach level [lsort [array names trunk]] {
    puts $channel [list set ::grade(trunk,$level) $trunk($level)]
}
puts $channel ""
puts $channel "# PORTS"
puts $channel [list set ::grade(driver) $driver]
puts $channel [list set ::grade(driver_pin) $driver_pin]
puts $channel [list set ::grade(load) $load]
puts $channel {
# The end-of-life derate applies at the slow corner in every mode. In func_aged the clock cells are aged at the
# fast corner as well, which delays the capture clock of a hold check. Sign-off loads one corner a session and
# names its role. The flow loads the slow and fast corners together, and a derate cannot differ between them,
# so it takes the envelope of all modes and corners.
proc grade_derate {mode} {
    set role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : "flow"}]
    set aged [expr {$role in {slow flow}}]
    set aged_clock [expr {$role eq "flow" || $role eq "fast" && $mode eq "func_aged"}]

    set_timing_derate -early -cell_delay $::grade(early)
    set_timing_derate -early -net_delay $::grade(early)
    set_timing_derate -late -net_delay $::grade(late)
    set_timing_derate -late -cell_delay [expr {$aged ? $::grade(late_aged) : $::grade(late)}]
    if {$aged_clock} {
        set_timing_derate -late -cell_delay -clock $::grade(late_aged)
    }

    foreach macro $::grade(typical_only) {
        set cells [get_lib_cells -quiet */$macro]
        if {![llength $cells]} continue
        set_timing_derate -early -cell_delay $::grade(macro_early) $cells
        set_timing_derate -late -cell_delay [expr {$aged ? $::grade(macro_late_aged) : $::grade(macro_late)}] $cells
    }
}}
close $channel
file rename -force $out.tmp $out
puts "grade: wrote $out (data $data_transition ps, clock $clock_transition ps, late at end of life [format %.4f $late_aged])"
