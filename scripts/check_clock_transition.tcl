# The mode constraints name their files from the project root, so the
# session moves there, and paths given from the caller's folder are made absolute.
set script [file normalize [info script]]
source [file join [file dirname $script] parasitic_annotation.tcl]
foreach name {CLOCK_ODB CLOCK_DIR CLOCK_VIEWS CLOCK_SPEF CLOCK_SPEF_SS CLOCK_SPEF_TT CLOCK_SPEF_FF} {
  if { [info exists ::env($name)] } {
    set ::env($name) [file normalize $::env($name)]
  }
}
cd [file dirname [file dirname $script]]

set corners {SS slow TT typical FF fast}
set modes {func func_aged shift}
set judged SS

proc stop {message} {
  puts "clock_transition: FAIL, $message"
  exit 1
}

# SESSIONS
# Each corner and mode is timed in an openroad session of its own, which this
# script starts again with CLOCK_CORNER and CLOCK_MODE set. The summary below
# is written from the sessions' logs.
if { ![info exists ::env(CLOCK_CORNER)] } {
  foreach name {CLOCK_ODB CLOCK_DIR FLOW_HOME} {
    if { ![info exists ::env($name)] } {
      stop "$name is not set"
    }
  }
  if { ![file exists $::env(CLOCK_ODB)] } {
    stop "no database $::env(CLOCK_ODB)"
  }
  file mkdir $::env(CLOCK_DIR)
  puts "Clock transition of $::env(CLOCK_ODB)"

  # Sign-off extracts each corner on its own, and the flow writes one SPEF.
  # CLOCK_SPEF_SS, _TT and _FF name a corner's own, CLOCK_SPEF serves the rest.
  set notes {}
  dict for {corner role} $corners {
    if { [info exists ::env(CLOCK_SPEF_$corner)] } {
      dict set spef $corner $::env(CLOCK_SPEF_$corner)
    } elseif { [info exists ::env(CLOCK_SPEF)] } {
      dict set spef $corner $::env(CLOCK_SPEF)
      lappend notes $corner
    } else {
      stop "no SPEF for $corner (CLOCK_SPEF_$corner or CLOCK_SPEF)"
    }
  }
  if { [llength $notes] } {
    puts "note: [join $notes {, }] read the one SPEF $::env(CLOCK_SPEF), not an extraction of their own"
  }

  set rows {}
  set margins {}
  set histograms {}
  set failures {}
  set over_judged {}
  foreach {corner role} $corners {
    foreach mode $modes {
      set log [file join $::env(CLOCK_DIR) ${corner}_$mode.log]
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_SPEF_FILE) [dict get $spef $corner]
      set status [catch {exec openroad -exit -no_init -no_splash -threads [thread_count] $script >& $log}]

      set text [read [set file [open $log]]]
      close $file
      set pattern "^$corner $mode: (\\d+) clock pins on (\\d+) nets, worst (\\S+) ps, (\\d+) over (\\S+) ps\n"
      append pattern "$corner $mode data: (\\d+) pins, worst (\\S+) ps, (\\d+) over (\\S+) ps\n"
      append pattern "$corner $mode liberty: (\\d+) clock and (\\d+) data pins over their limit, (least margin .*)\n"
      append pattern "$corner $mode clock histogram: (\[0-9 \]+)\n"
      append pattern "$corner $mode data histogram: (\[0-9 \]+)\n"
      if { ![regexp -line $pattern $text line pins nets worst over limit data_pins data_worst data_over data_limit \
              liberty_clock liberty_data margin clock_counts data_counts] || $status } {
        if { ![regexp -line {^clock_transition: FAIL, (.*)$} $text -> reason] } {
          set reason "see $log"
        }
        lappend failures "$corner $mode: $reason"
        lappend rows [list $corner $mode clock - - - -] [list $corner $mode data - - - -]
        continue
      }
      lappend rows [list $corner $mode clock $pins $worst [expr { $corner eq $judged ? $over : "-" }] $liberty_clock] \
        [list $corner $mode data $data_pins $data_worst [expr { $corner eq $judged ? $data_over : "-" }] $liberty_data]
      lappend margins "$corner $mode: $margin"
      lappend histograms [list $corner $mode clock {*}$clock_counts] [list $corner $mode data {*}$data_counts]
      set worst_lines($corner,$mode) [concat [lrange [regexp -all -inline -line {^  [0-9.]+ ps .*$} $text] 0 [expr { max($over, 10) - 1 }]] \
        [regexp -all -inline -line {^  data .*$} $text] [regexp -all -inline -line {^  liberty .*$} $text]]
      if { $corner eq $judged } {
        dict set over_judged $mode $over
        set judged_limit $limit
        set judged_data_limit $data_limit
      }
    }
  }
  unset ::env(CLOCK_CORNER) ::env(CLOCK_MODE) ::env(CLOCK_SPEF_FILE)

  # SUMMARY
  # Clock pins are the inputs on the clock network, data pins every other
  # pin. The grade's limits hold at SS, and the Liberty's own max_transition
  # at every corner.
  set limit_text [expr { [info exists judged_limit] ? "$judged_limit ps on clock pins and $judged_data_limit ps on data pins" : "from the grade" }]
  puts "Limits: $limit_text at $judged in every mode, and the Liberty's max_transition at every corner."
  puts "Only clock pins over the limit at $judged fail the check. Data pins are reported, not judged."
  puts ""
  puts [format "%-6s %-10s %-6s %8s %9s %9s %9s" corner mode pins count "worst ps" "over $judged" "over lib"]
  foreach row $rows {
    puts [format "%-6s %-10s %-6s %8s %9s %9s %9s" {*}$row]
  }
  puts ""
  puts "Least margin to the Liberty's limit:"
  foreach margin $margins {
    puts "  $margin"
  }
  foreach {kind bounds} {clock {10 20 30 40 50 60 80 100} data {20 40 60 80 100 120 160 200}} {
    puts ""
    puts "Histogram of $kind pins, slew in ps:"
    set header [concat [list corner mode] [lmap bound $bounds {expr {"<$bound"}}] [list ">=[lindex $bounds end]"]]
    puts [join [lmap word $header {format %-10s $word}] ""]
    foreach row $histograms {
      if { [lindex $row 2] eq $kind } {
        puts [join [lmap word [lreplace $row 2 2] {format %-10s $word}] ""]
      }
    }
  }
  foreach {corner role} $corners {
    foreach mode $modes {
      if { [info exists worst_lines($corner,$mode)] } {
        puts ""
        puts "Worst pins at $corner $mode (clock pins, then data pins, then any over the Liberty's limit):"
        puts [join $worst_lines($corner,$mode) \n]
      }
    }
  }
  puts ""
  puts "session logs in $::env(CLOCK_DIR)"

  set verdict {}
  if { [llength $failures] } {
    puts "sessions that did not run:"
    foreach failure $failures {
      puts "  $failure"
    }
    lappend verdict "[llength $failures] of [expr { [llength $rows] / 2 }] sessions did not run"
  }
  set over_total 0
  dict for {mode over} $over_judged {
    incr over_total $over
  }
  if { $over_total } {
    lappend verdict "pins over $judged_limit ps at $judged:\
      [join [lmap {mode over} $over_judged {expr {"$mode $over"}}] {, }]"
  }
  if { [llength $verdict] } {
    puts "clock_transition: FAIL, [join $verdict {; }]"
    exit 1
  }
  puts "clock_transition: pass"
  exit 0
}

# ONE CORNER AND MODE
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set spef $::env(CLOCK_SPEF_FILE)
puts "$corner $mode: $::env(CLOCK_ODB) with $spef"

# LIBERTY
# The kit's cells in three thresholds, and the SRAM, whose only view is
# typical. The kit has two SIMPLE RVT views at FF. The flow reads the earlier,
# so the first of each family is taken.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach threshold {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $kit/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_2*.lib*]]
    if { ![llength $files] } {
      stop "no $family $threshold Liberty at $corner in $kit"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $kit/fakeregfile_128x64.lib
if { abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 } {
  stop "the Liberty time unit is not 1 ps"
}

# A hard macro of the level, such as the slice in the top, is read from its
# view of the corner in CLOCK_VIEWS (NAME_slow.lib, NAME_typical.lib,
# NAME_fast.lib).
set view [dict get $corners $corner]
if { [info exists ::env(CLOCK_VIEWS)] } {
  foreach file [lsort [glob -nocomplain [file join $::env(CLOCK_VIEWS) *_$view.lib]]] {
    read_liberty $file
  }
}

# DATABASE
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set design [$block getName]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]] } {
    stop "no Liberty view of $master at $corner"
  }
}

# PARASITICS
if { ![file exists $spef] } {
  stop "no SPEF $spef"
}
suppress_message STA 1652
read_spef $spef
if { [catch {unannotated_drivers} unannotated] } {
  stop "no annotation report after reading $spef"
}

# CONSTRAINTS
# The grade's derates take the corner's role as sign-off names it. The tree
# is built, so the port budgets count from its mean arrival.
set ::SIGNOFF_ROLE $view
set ::clock_tree_built 1
# The grade's limits are kept out of the timer, so that its own slew check
# holds each pin to the Liberty's max_transition alone.
set sdc constraints/${design}_$mode.sdc
if { ![file exists $sdc] } {
  stop "no constraints $sdc"
}
rename set_max_transition set_max_transition_kept
proc set_max_transition {args} {}
read_sdc $sdc
rename set_max_transition {}
rename set_max_transition_kept set_max_transition
set_propagated_clock [all_clocks]
if { ![info exists ::grade(clock_transition)] } {
  stop "$sdc set no clock transition limit"
}
set limit $::grade(clock_transition)
set data_limit $::grade(data_transition)

# CLOCK NETS
# A net of the clock network is driven through the tree from a clock source
# in this mode, or is marked as a clock net in the database.
proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set nets {}
set marked_only 0
foreach net [$block getNets] {
  set driver ""
  set clocked 0
  set iterm [$net getFirstOutput]
  if { $iterm ne "NULL" } {
    set driver [sta_pin $iterm]
    set clocked [expr { [llength $driver] && [llength [get_property $driver clocks]] }]
  } else {
    foreach term [$net getBTerms] {
      if { [$term getIoType] eq "INPUT" } {
        set driver [sta::get_port_pin [get_ports [$term getName]]]
        set clocked [sta::is_clock $driver]
      }
    }
  }
  if { !$clocked && [$net getSigType] ne "CLOCK" } {
    continue
  }
  if { !$clocked } {
    incr marked_only
  }
  lappend nets [list $net $driver]
}

# PINS
# Every input on a clock net: register and SRAM clock pins, clock gates, tree
# buffers and the clock pins of hard macros.
set slews {}
set unloaded {}
set no_clock 0
set kinds {}
foreach entry $nets {
  lassign $entry net driver
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta_pin $iterm]
    if { ![llength $pin] } {
      stop "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not in the timing graph"
    }
    if { ![llength [get_property $pin clocks]] } {
      incr no_clock
    }
    set cell [get_cells -of_objects $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      dict incr kinds macro
    } elseif { [get_property $pin is_register_clock] } {
      dict incr kinds register
    } elseif { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      dict incr kinds "buffer or inverter"
    } else {
      dict incr kinds "clock gate or other"
    }
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin] [[$iterm getInst] getMaster] [$net getName]]
    incr loads
  }
  if { $loads && $driver ne "" && [dict exists $unannotated [get_full_name $driver]] } {
    lappend unloaded "[$net getName] ([dict get $unannotated [get_full_name $driver]])"
  }
}
if { ![llength $slews] } {
  stop "no clock pins found in $design"
}
if { [llength $unloaded] } {
  puts "clock nets that $spef leaves without parasitics, or only in part:"
  foreach name $unloaded {
    puts "  $name"
  }
  stop "$spef does not load [llength $unloaded] clock nets"
}

# DATA PINS
# Every pin of an instance on a net outside the clock network, drivers and
# loads, and the level's own ports on such nets.
set clock_net_names {}
foreach entry $nets {
  dict set clock_net_names [[lindex $entry 0] getName] 1
}
set data_slews {}
foreach net [$block getNets] {
  if { [dict exists $clock_net_names [$net getName]] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    if { ![llength $pin] } {
      stop "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not in the timing graph"
    }
    lappend data_slews [list [get_property $pin slew_max] [get_full_name $pin] [[[$iterm getInst] getMaster] getName] [$net getName]]
  }
  foreach term [$net getBTerms] {
    set port [get_ports -quiet [$term getName]]
    if { [llength $port] } {
      lappend data_slews [list [get_property $port slew_max] [$term getName] port [$net getName]]
    }
  }
}
if { ![llength $data_slews] } {
  stop "no data pins found in $design"
}

# LIBERTY LIMITS
# The timer's own check, which now holds only the Liberty's limits. Its
# report lists each pin over its limit, and without violators the pin with
# the least margin.
proc slew_report {violators} {
  sta::redirect_string_begin
  if { $violators } {
    report_check_types -max_slew -violators
  } else {
    report_check_types -max_slew
  }
  set text [sta::redirect_string_end]
  set rows {}
  foreach {line pin limit slew slack} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
    dict set rows $pin [list $limit $slew $slack]
  }
  return $rows
}
set liberty_over [slew_report 1]
set tightest [slew_report 0]
if { ![dict size $tightest] } {
  stop "the timer reported no slew check against the Liberty's limits"
}
set clock_pin_names {}
foreach entry $slews {
  dict set clock_pin_names [lindex $entry 1] 1
}
set liberty_counts {clock 0 data 0}
dict for {pin values} $liberty_over {
  dict incr liberty_counts [expr { [dict exists $clock_pin_names $pin] ? "clock" : "data" }]
}

# SLEWS
# Clock pins are listed down to the limit, at least ten, data pins the worst
# ten. The histograms count pins by slew in ps, below each bound and above the
# last.
set buckets {clock {10 20 30 40 50 60 80 100} data {20 40 60 80 100 120 160 200}}
proc histogram {slews bounds} {
  set counts [lrepeat [expr { [llength $bounds] + 1 }] 0]
  foreach entry $slews {
    set index 0
    while { $index < [llength $bounds] && [lindex $entry 0] >= [lindex $bounds $index] } {
      incr index
    }
    lset counts $index [expr { [lindex $counts $index] + 1 }]
  }
  return $counts
}

set slews [lsort -real -decreasing -index 0 $slews]
set data_slews [lsort -real -decreasing -index 0 $data_slews]
set over 0
foreach entry $slews {
  if { [lindex $entry 0] > $limit } {
    incr over
  }
}
set data_over 0
foreach entry $data_slews {
  if { [lindex $entry 0] > $data_limit } {
    incr data_over
  }
}
puts [format "%s %s: %d clock pins on %d nets, worst %.1f ps, %d over %s ps" \
  $corner $mode [llength $slews] [llength $nets] [lindex $slews 0 0] $over $limit]
puts [format "%s %s data: %d pins, worst %.1f ps, %d over %s ps" \
  $corner $mode [llength $data_slews] [lindex $data_slews 0 0] $data_over $data_limit]
lassign [lindex [dict values $tightest] 0] tight_limit tight_slew
puts [format "%s %s liberty: %d clock and %d data pins over their limit, least margin %s at %.1f ps of %.1f ps" \
  $corner $mode [dict get $liberty_counts clock] [dict get $liberty_counts data] [lindex [dict keys $tightest] 0] \
  [expr { $tight_slew * [sta::unit_scale time] / 1e-12 }] [expr { $tight_limit * [sta::unit_scale time] / 1e-12 }]]
puts "$corner $mode clock histogram: [histogram $slews [dict get $buckets clock]]"
puts "$corner $mode data histogram: [histogram $data_slews [dict get $buckets data]]"
puts "  pins: [join [lmap {kind count} $kinds {expr {"$count $kind"}}] {, }]"
puts "  $marked_only nets are marked as clock nets but carry no clock, $no_clock pins carry no clock"
set shown [expr { max($over, 10) }]
foreach entry [lrange $slews 0 [expr { $shown - 1 }]] {
  lassign $entry slew pin master net
  puts [format "  %.1f ps %s (%s) on %s" $slew $pin [$master getName] $net]
}
foreach entry [lrange $data_slews 0 9] {
  lassign $entry slew pin master net
  puts [format "  data %.1f ps %s (%s) on %s" $slew $pin $master $net]
}
dict for {pin values} $liberty_over {
  lassign $values pin_limit pin_slew
  puts [format "  liberty %s %.1f ps over %.1f ps" $pin [expr { $pin_slew * [sta::unit_scale time] / 1e-12 }] \
    [expr { $pin_limit * [sta::unit_scale time] / 1e-12 }]]
}
exit 0
