# The mode constraints name their files from the project root, so the
# session moves there, and paths given from the caller's folder are made absolute.
set script [file normalize [info script]]
source [file join [file dirname $script] parasitic_annotation.tcl]
foreach name [array names ::env FLAT_*] {
  if { [regexp {^FLAT_(SLICE|TOP)_(V|SPEF.*)$|^FLAT_DIR$} $name] && $::env($name) ne "" } {
    set ::env($name) [file normalize $::env($name)]
  }
}
cd [file dirname [file dirname $script]]

set corners {SS slow TT typical FF fast}
set modes {func func_aged shift}
set judged {SS FF}

proc stop {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# The kit's cells of a corner in three thresholds. The kit has two SIMPLE RVT
# views at FF. The flow reads the earlier, so the first of each family is taken.
proc kit_liberty {corner} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set found {}
  foreach threshold {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob -nocomplain $kit/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_2*.lib*]]
      if { ![llength $files] } {
        stop "no $family $threshold Liberty at $corner in $kit"
      }
      lappend found [lindex $files 0]
    }
  }
  return $found
}

proc gated_copy {file} {
  return [file join $::env(FLAT_DIR) liberty [regsub {\.gz$} [file tail $file] {}]]
}

# SESSIONS
# Each corner and mode is timed in an sta session of its own, which this
# script starts again with FLAT_CORNER and FLAT_MODE set. The summary below
# is written from the sessions' logs.
if { ![info exists ::env(FLAT_CORNER)] } {
  foreach name {FLAT_SLICE_V FLAT_TOP_V FLAT_DIR FLOW_HOME} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      stop "$name is not set"
    }
  }
  set run_corners [expr { [info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : {SS FF TT} }]
  set run_modes [expr { [info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : $modes }]
  foreach corner $run_corners {
    if { ![dict exists $corners $corner] } {
      stop "unknown corner $corner"
    }
  }
  foreach mode $run_modes {
    if { $mode ni $modes } {
      stop "unknown mode $mode"
    }
  }

  # Sign-off extracts each corner on its own, and the flow writes one SPEF a
  # level. FLAT_SLICE_SPEF_SS, _TT and _FF (and the same for the top) name a
  # corner's own, FLAT_SLICE_SPEF and FLAT_TOP_SPEF serve the rest.
  set missing {}
  foreach name {FLAT_SLICE_V FLAT_TOP_V} {
    if { ![file exists $::env($name)] } {
      lappend missing "$name $::env($name)"
    }
  }
  set notes {}
  foreach corner $run_corners {
    foreach level {SLICE TOP} {
      if { [info exists ::env(FLAT_${level}_SPEF_$corner)] && $::env(FLAT_${level}_SPEF_$corner) ne "" } {
        set file $::env(FLAT_${level}_SPEF_$corner)
      } elseif { [info exists ::env(FLAT_${level}_SPEF)] && $::env(FLAT_${level}_SPEF) ne "" } {
        set file $::env(FLAT_${level}_SPEF)
        lappend notes "$corner [string tolower $level]"
      } else {
        stop "no [string tolower $level] SPEF for $corner (FLAT_${level}_SPEF_$corner or FLAT_${level}_SPEF)"
      }
      if { ![file exists $file] } {
        lappend missing "[string tolower $level] SPEF $file"
      }
      dict set spef $corner $level $file
    }
  }
  if { [llength $missing] } {
    stop "missing [join [lsort -unique $missing] {, }]"
  }
  file mkdir $::env(FLAT_DIR)
  puts "Flat timing of $::env(FLAT_TOP_V) with $::env(FLAT_SLICE_V)"

  # CLOCK GATE VIEWS
  # The kit's clock gates time CLK to GCLK by an arc without a condition and
  # a falling one under "(ENA) + (!ENA * SE)". With scan_en set, that condition
  # holds, so OpenSTA takes the unconditioned arc as the default and disables
  # it, and no rising clock passes a gate in shift mode. The sessions read a
  # copy of each SEQ file without that one condition.
  file mkdir [file join $::env(FLAT_DIR) liberty]
  set gated {}
  foreach corner $run_corners {
    foreach file [lsearch -all -inline [kit_liberty $corner] *_SEQ_*] {
      set input [open $file]
      if { [file extension $file] eq ".gz" } {
        zlib push gunzip $input
      }
      set output [open [gated_copy $file] w]
      set cell ""
      set pin ""
      set group ""
      set removed 0
      while { [gets $input line] >= 0 } {
        if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> name] } {
          set cell $name
        } elseif { [regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> name] } {
          set pin $name
          set group pin
        } elseif { [regexp {^\s*(timing|internal_power|leakage_power)\s*\(} $line -> name] } {
          set group $name
        }
        if { [string match ICG* $cell] && $pin eq "GCLK" && $group eq "timing" &&
             [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line] } {
          incr removed
          continue
        }
        puts $output $line
      }
      close $input
      close $output
      if { !$removed } {
        stop "no clock gate condition found in $file"
      }
      lappend gated "[file tail $file] $removed"
    }
  }
  puts "clock gate conditions left out: [join $gated {, }]"
  if { [llength $notes] } {
    puts "note: [join $notes {, }] read the level's one SPEF, not an extraction of the corner"
  }

  # Sessions run side by side, FLAT_JOBS at a time, each on one thread and
  # stopped after FLAT_TIMEOUT seconds.
  set jobs [expr { [info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 3 }]
  set timeout [expr { [info exists ::env(FLAT_TIMEOUT)] ? $::env(FLAT_TIMEOUT) : 3600 }]
  set queue {}
  foreach corner $run_corners {
    foreach mode $run_modes {
      lappend queue [list $corner $mode]
    }
  }
  set running 0

  proc launch {corner mode} {
    global spef script running started timeout
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_SLICE_SPEF_FILE) [dict get $spef $corner SLICE]
    set ::env(FLAT_TOP_SPEF_FILE) [dict get $spef $corner TOP]
    foreach side {setup hold} {
      file delete [file join $::env(FLAT_DIR) ${corner}_${mode}_$side.rpt]
    }
    set log [open [file join $::env(FLAT_DIR) ${corner}_$mode.log] w]
    set channel [open |[list timeout $timeout sta -no_init -no_splash -exit -threads 1 $script 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list collect $channel $log $corner $mode]
    set started($corner,$mode) [clock seconds]
    incr running
  }

  proc collect {channel log corner mode} {
    global running seconds exited
    puts -nonewline $log [read $channel]
    if { ![eof $channel] } {
      return
    }
    fconfigure $channel -blocking 1
    set exited($corner,$mode) [catch {close $channel}]
    if { $exited($corner,$mode) && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124 } {
      puts $log "flat_timing: FAIL, stopped after $::timeout s"
    }
    close $log
    set seconds($corner,$mode) [expr { [clock seconds] - $::started($corner,$mode) }]
    incr running -1
  }

  while { [llength $queue] || $running } {
    while { $running < $jobs && [llength $queue] } {
      set queue [lassign $queue next]
      launch {*}$next
    }
    vwait running
  }

  set rows {}
  set clock_rows {}
  set failures {}
  set violations {}
  set unjudged {}
  set reference_rows {}
  foreach corner $run_corners {
    foreach mode $run_modes {
      set log [file join $::env(FLAT_DIR) ${corner}_$mode.log]
      set text [read [set file [open $log]]]
      close $file
      set pattern "^$corner $mode: setup (\\S+) ps, tns (\\S+) ps, (\\d+) violators; hold (\\S+) ps, tns (\\S+) ps, (\\d+) violators$"
      if { $exited($corner,$mode) || ![regexp -line $pattern $text -> setup setup_tns setup_count hold hold_tns hold_count] } {
        if { ![regexp -line {^flat_timing: FAIL, (.*)$} $text -> reason] } {
          set reason "see $log"
        }
        lappend failures "$corner $mode: $reason"
        lappend rows [list $corner $mode - - - - - - - - - - $seconds($corner,$mode)]
        continue
      }
      regexp -line {^  worst setup at: (.*)$} $text -> setup_where
      regexp -line {^  worst hold at: (.*)$} $text -> hold_where
      regexp -line {^  slices' worst setup: (\S+) ps} $text -> slice_setup
      regexp -line {^  slices' worst hold: (\S+) ps} $text -> slice_hold
      lappend rows [list $corner $mode $setup $setup_tns $setup_count $hold $hold_tns $hold_count \
        $slice_setup $slice_hold $setup_where $hold_where $seconds($corner,$mode)]
      if { $setup < 0 || $hold < 0 } {
        if { $corner in $judged } {
          lappend violations "$corner $mode"
        } else {
          lappend unjudged "$corner $mode"
        }
      }
      if { $mode eq [lindex $run_modes 0] } {
        foreach line [regexp -all -inline -line {^  clk .*$} $text] {
          lappend clock_rows "$corner [string trim $line]"
        }
      }
      foreach line [regexp -all -inline -line {^port reference .*$} $text] {
        lappend reference_rows "$corner $mode [string range $line 15 end]"
      }
    }
  }
  unset ::env(FLAT_CORNER) ::env(FLAT_MODE) ::env(FLAT_SLICE_SPEF_FILE) ::env(FLAT_TOP_SPEF_FILE)

  # SUMMARY
  puts "Worst slack over all endpoints, and over those inside the slices, in ps. Setup and hold are judged at\
    [join $judged { and }]."
  set format "%-6s %-10s %8s %10s %5s %8s %10s %5s %8s %8s  %-20s %-20s %4s"
  puts [format $format corner mode setup "setup tns" viol hold "hold tns" viol "slices" "slices" "worst setup in" \
    "worst hold in" "s"]
  puts [format $format "" "" "" "" "" "" "" "" setup hold "" "" ""]
  foreach row $rows {
    puts [format $format {*}$row]
  }
  if { [llength $clock_rows] } {
    puts "clock insertion from clk, late, in mode [lindex $run_modes 0]:"
    foreach row $clock_rows {
      puts "  $row"
    }
  }
  if { [llength $reference_rows] } {
    puts "port budget references, as at_mean_arrival chose them flat:"
    foreach row $reference_rows {
      puts "  $row"
    }
  }
  puts "session logs and worst paths in $::env(FLAT_DIR)"

  # INSERTION AND SKEW
  # Judged at SS on the late arrivals, derates included: at most 600 ps from
  # the clk port to any register, and at most 100 ps between the slices.
  set verdict {}
  set latest 0.0
  set slice_skew ""
  foreach row $clock_rows {
    if { [lindex $row 0] ne "SS" } {
      continue
    }
    if { [regexp {pins, +(\S+) to +(\S+) ps} $row -> first last] } {
      set latest [expr { max($latest, $last) }]
    }
    regexp {skew across the slices' means (\S+) ps} $row -> slice_skew
  }
  if { "SS" in $run_corners } {
    if { $latest == 0.0 || $slice_skew eq "" } {
      lappend verdict "no clock insertion or skew across the slices read at SS"
    } else {
      puts [format "insertion at SS: latest register %.1f ps (at most 600); skew across the slices %.1f ps (at most 100)" \
        $latest $slice_skew]
      if { $latest > 600.0 } {
        lappend verdict [format "a register %.1f ps from the clk port at SS" $latest]
      }
      if { $slice_skew > 100.0 } {
        lappend verdict [format "%.1f ps of skew across the slices at SS" $slice_skew]
      }
    }
  }
  if { [llength $failures] } {
    puts "sessions that did not run or did not pass their checks:"
    foreach failure $failures {
      puts "  $failure"
    }
    lappend verdict "[llength $failures] of [llength $rows] sessions failed"
  }
  if { [llength $unjudged] } {
    puts "note: negative slack, not judged, in [join $unjudged {, }]"
  }
  if { [llength $violations] } {
    lappend verdict "negative slack in [join $violations {, }]"
  }
  if { [llength $verdict] } {
    puts "flat_timing: FAIL, [join $verdict {; }]"
    exit 1
  }
  puts "flat_timing: pass"
  exit 0
}

# ONE CORNER AND MODE
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set role [dict get $corners $corner]
set dir $::env(FLAT_DIR)
set slice_spef $::env(FLAT_SLICE_SPEF_FILE)
set top_spef $::env(FLAT_TOP_SPEF_FILE)
puts "$corner $mode: $::env(FLAT_TOP_V) with $top_spef, slices $::env(FLAT_SLICE_V) with $slice_spef"
set started [clock seconds]

proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if { $status } {
    append text \n$message
  }
  return [list $status $text]
}

# LIBERTY
# The kit's cells, the clock gates from their copy, and the SRAM, whose only
# view is typical.
suppress_msg 1212
foreach file [kit_liberty $corner] {
  if { [string match *_SEQ_* [file tail $file]] } {
    set file [gated_copy $file]
    if { ![file exists $file] } {
      stop "no clock gate copy $file"
    }
  }
  read_liberty $file
}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit/fakeregfile_128x64.lib
if { abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 } {
  stop "the Liberty time unit is not 1 ps"
}

# NETLISTS
# The slice is linked as a module, so a Liberty cell of its name must not exist.
if { [llength [get_lib_cells -quiet */tac_slice]] } {
  stop "a Liberty cell tac_slice is loaded"
}
foreach file [list $::env(FLAT_SLICE_V) $::env(FLAT_TOP_V)] {
  lassign [captured [list read_verilog $file]] status text
  if { $status || [regexp -line {^(Warning|Error)} $text] } {
    puts $text
    stop "reading $file"
  }
}
lassign [captured {link_design -no_black_boxes tac_top}] status text
if { $status || [regexp -line {^(Warning|Error)} $text] } {
  puts $text
  stop "linking tac_top"
}

# Every slice of the top is a tac_slice module. Each has two scan chains, and
# the top adds five, so the scan ports give the count.
set slices {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] eq "tac_slice" } {
    if { ![get_property $cell is_hierarchical] } {
      stop "[get_full_name $cell] is not linked to the tac_slice module"
    }
    lappend slices [get_full_name $cell]
  }
}
set expected [expr { ([llength [get_ports {scan_in[*]}]] - 5) / 2 }]
if { [llength $slices] != $expected || $expected < 1 } {
  stop "[llength $slices] tac_slice instances ([join $slices {, }]), the scan ports call for $expected"
}
puts "slices: [join $slices {, }]"

# PARASITICS
# A SPEF that names a net or pin the netlist lacks was not extracted from it.
proc read_parasitics {file args} {
  lassign [captured [list read_spef {*}$args $file]] status text
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if { $status || [llength $warnings] } {
    puts [join [lrange [split $text \n] 0 9] \n]
    stop "reading $file[expr { [llength $args] ? " for [lindex $args end]" : "" }]: [llength $warnings] warnings"
  }
}

foreach file [list $top_spef $slice_spef] {
  if { ![file exists $file] } {
    stop "no SPEF $file"
  }
}
# Every SPEF goes in before the first timing update. The delay calculator
# keeps a net's reduced model from its first update, so a boundary net timed
# before the slice SPEF is read would lack the part inside the slice.
read_parasitics $top_spef
foreach slice $slices {
  read_parasitics $slice_spef -path $slice
}
puts "parasitics read after [expr { [clock seconds] - $started }] s"

if { [catch {unannotated_drivers} unannotated] } {
  stop "no annotation report after reading the SPEFs"
}

# A driver with no load, such as a dummy clock load or a spare tie cell, has no
# wire to annotate.
set loaded {}
set unloaded 0
dict for {driver kind} $unannotated {
  set pin [get_pins -quiet $driver]
  if { ![llength $pin] } {
    set pin [get_ports -quiet $driver]
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    if { $net eq "NULL" } {
      continue
    }
    lassign [captured [list report_net [get_full_name $net]]] status text
    if { !$status && [regexp -line {^ Number of loads: (\d+)} $text -> count] } {
      incr loads $count
    } else {
      incr loads
    }
  }
  if { !$loads && [llength $pin] } {
    incr unloaded
  } else {
    lappend loaded "$driver ($kind)"
  }
}
puts "annotation: [llength $loaded] loaded drivers without parasitics, $unloaded unloaded ones left out"
if { [llength $loaded] } {
  foreach driver [lrange $loaded 0 19] {
    puts "  $driver"
  }
  stop "[llength $loaded] loaded nets are not annotated, such as [lindex $loaded 0]"
}

proc level {name} {
  foreach slice $::slices {
    if { [string first $slice/ $name] == 0 } {
      return $slice
    }
  }
  return top
}

# PORT BUDGET REFERENCE
# The SDC sources sign-off's sdc.tcl, whose at_mean_arrival counts the port
# budgets from the register nearest the mean clock arrival of every register
# that the session sees. Flat, that would count the slices' registers too,
# which the top's sign-off reads as views and leaves out: in run clean-5 their
# mean (429.7 ps at SS over 31,000 registers) stood 57.7 ps after the top's
# own (372.0 ps over 6,634), and every input budget of the flat session moved
# by that much against sign-off's. So each time sdc.tcl has been sourced, its
# register list is narrowed to the top's own registers, and the budgets count
# from the same mean as sign-off's top run. The report below gives both means.
rename source flat_source_kept
proc source {args} {
  set result [uplevel 1 [list flat_source_kept {*}$args]]
  if { [file tail [lindex $args end]] eq "sdc.tcl" } {
    if { [info commands ::clock_arrival::latencies] eq "" } {
      stop "sourcing [lindex $args end] defined no ::clock_arrival::latencies"
    }
    if { [info commands ::clock_arrival::all_latencies] ne "" } {
      rename ::clock_arrival::all_latencies {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [all_latencies $skip] {
        dict for {pin corners} $pins {
          if { [::level [sta::get_full_name $pin]] eq "top" } {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
    incr ::narrowed
  }
  return $result
}
set ::narrowed 0

# CONSTRAINTS
# The grade's derates take the corner's role as sign-off names it. The tree
# is built, so the port budgets count from its mean arrival.
set ::SIGNOFF_ROLE $role
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc constraints/tac_top_$mode.sdc
if { ![file exists $sdc] } {
  stop "no constraints $sdc"
}
lassign [captured [list read_sdc $sdc]] status text
puts $text
if { $status } {
  stop "reading $sdc"
}
if { !$::narrowed } {
  stop "$sdc did not source sign-off's sdc.tcl, so the port budgets' registers were not narrowed to the top's"
}
set_propagated_clock [all_clocks]
puts "constraints read after [expr { [clock seconds] - $started }] s"

# PORT REFERENCE
# The chosen pin is set beside the mean of all registers and of the top's
# own, the one that the budgets now count from (see PORT BUDGET REFERENCE).
set arrivals [::clock_arrival::all_latencies]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set all {}
  set own {}
  dict for {pin times} [dict get $arrivals $clock] {
    set time [expr { [lindex [dict values $times] 0] / 1e-12 }]
    lappend all $time
    if { [level [get_full_name $pin]] eq "top" } {
      lappend own $time
    }
  }
  set chosen [dict get $arrivals $clock $::clock_arrival::chosen($key)]
  puts [format "port reference %s: %s (%s), %.1f ps; mean of all %d registers %.1f ps, of the top's %d %.1f ps" \
    $clock $label [level $label] [expr { [lindex [dict values $chosen] 0] / 1e-12 }] \
    [llength $all] [expr { [tcl::mathop::+ {*}$all] / [llength $all] }] \
    [llength $own] [expr { [llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : 0 }]]
}

# SLACK
# Each endpoint's slack, setup and hold, is charged to the level that holds it.
proc slack_line {side} {
  set worst {}
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if { $slack eq "" || $slack > 1e29 } {
      continue
    }
    if { $slack < 0 } {
      incr count
    }
    set where [level [get_full_name $pin]]
    if { ![dict exists $worst $where] || $slack < [lindex [dict get $worst $where] 0] } {
      dict set worst $where [list $slack $pin]
    }
  }
  return [list $count $worst]
}

set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
lassign [slack_line max] setup_count setup_levels
lassign [slack_line min] hold_count hold_levels

foreach {side levels name} [list max $setup_levels setup min $hold_levels hold] {
  set report [file join $dir ${corner}_${mode}_$name.rpt]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 > $report
  set ranked [lsort -real -index 1 [lmap {where entry} $levels {list $where [lindex $entry 0] [lindex $entry 1]}]]
  puts "$name by level:"
  foreach entry $ranked {
    lassign $entry where slack pin
    puts [format "  %-22s %9.1f ps at %s" $where $slack [get_full_name $pin]]
    report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {slew cap input_pin} \
      -digits 1 >> $report
  }
  set worst_where($name) [lindex $ranked 0 0]
  set inside [lsearch -inline -not -index 0 $ranked top]
  set worst_slice($name) [expr { [llength $inside] ? [lrange $inside 0 1] : {- -} }]
}

# CLOCK INSERTION
# Late arrival of clk at the register clock pins of each level. The SRAMs in
# the slices are listed apart.
set groups {}
set unclocked 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if { ![string is double -strict $time] || abs($time) > 1e29 } {
    incr unclocked
    continue
  }
  set where [level [get_full_name $pin]]
  if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64" } {
    set where "$where SRAM"
  }
  dict lappend groups $where $time
}
set slice_means {}
foreach where [lsort [dict keys $groups]] {
  set times [lsort -real [dict get $groups $where]]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  dict set means $where $mean
  if { $where in $slices } {
    lappend slice_means $mean
  }
  puts [format "  clk %-27s %6d pins, %6.1f to %6.1f ps, mean %6.1f ps" \
    $where [llength $times] [lindex $times 0] [lindex $times end] $mean]
}
if { $unclocked } {
  stop "clk reaches $unclocked register clock pins with no rising edge"
}
if { [llength $slice_means] && [dict exists $means top] } {
  set slice_means [lsort -real $slice_means]
  set slice_mean [expr { [tcl::mathop::+ {*}$slice_means] / [llength $slice_means] }]
  puts [format "  clk skew across the slices' means %.1f ps; slices' mean minus top's %.1f ps" \
    [expr { [lindex $slice_means end] - [lindex $slice_means 0] }] [expr { $slice_mean - [dict get $means top] }]]
}

# RESULT
puts "  worst setup at: $worst_where(setup)"
puts "  worst hold at: $worst_where(hold)"
foreach name {setup hold} {
  lassign $worst_slice($name) where slack
  puts "  slices' worst $name: [expr { $slack eq "-" ? "-" : [format %.1f $slack] }] ps in $where"
}
puts "session took [expr { [clock seconds] - $started }] s"
puts [format "%s %s: setup %.1f ps, tns %.1f ps, %d violators; hold %.1f ps, tns %.1f ps, %d violators" \
  $corner $mode $setup_worst $setup_tns $setup_count $hold_worst $hold_tns $hold_count]
exit 0
