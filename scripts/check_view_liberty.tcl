set lib $::env(VIEW_LIB)
set cell_name $::env(VIEW_CELL)
set input $::env(VIEW_INPUT)
set output $::env(VIEW_OUTPUT)
set root [file dirname [file dirname [file normalize [info script]]]]

proc stop {message} {
  puts "view_liberty: FAIL, $message"
  exit 1
}

foreach name {VIEW_NETLIST VIEW_LEF VIEW_SIGNOFF VIEW_CORNER FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    stop "$name is not set"
  }
}
foreach file [list $lib $::env(VIEW_NETLIST) $::env(VIEW_LEF) $::env(VIEW_SIGNOFF)/sta.tsv $root/build/grade/grade_setup.tcl] {
  if { ![file exists $file] || [file size $file] == 0 } {
    stop "$file is missing or empty"
  }
}
source $root/build/grade/grade_setup.tcl

# The port driver of sign-off comes first, so that the session works in the
# standard cells' units (ps, fF).
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF typical TT} $::env(VIEW_CORNER)]
set buffers [lindex [lsort [glob -nocomplain $kit/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_2*.lib*]] 0]
if { $buffers eq "" } {
  stop "no RVT buffers at $kit_corner in $kit"
}
suppress_msg 1212
read_liberty $buffers
read_liberty $lib
set cell [get_lib_cells -quiet */$cell_name]
if { [llength $cell] != 1 } {
  stop "$lib has no cell $cell_name"
}
puts "$lib against [file tail $::env(VIEW_NETLIST)] and sign-off's [file tail $::env(VIEW_SIGNOFF)] timing in $::env(VIEW_SIGNOFF)"

# ARCS
# Every bit of the input bus needs a setup arc, and every bit of the output
# bus a clock-to-output arc.
set setup {}
set clock_to_output {}
set arced {}
foreach arcs [$cell timing_arc_sets] {
  if { [$arcs from] eq "NULL" } continue
  set to [[$arcs to] name]
  set from [[$arcs from] name]
  lappend arced $to $from
  if { [$arcs role] eq "setup" && [string first "$input\[" $to] == 0 } {
    dict set setup $to $from
  }
  if { [$arcs role] eq "Reg Clk to Q" && [string first "$output\[" $to] == 0 } {
    dict set clock_to_output $to $from
  }
}

set failures {}
foreach {bus arcs kind} [list $input $setup "a setup arc" $output $clock_to_output "a clock-to-output arc"] {
  set bits [get_lib_pins -quiet "*/$cell_name/$bus\[*\]"]
  set missing {}
  foreach bit $bits {
    if { ![dict exists $arcs [$bit name]] } {
      lappend missing [$bit name]
    }
  }
  set count [expr {[llength $bits] - [llength $missing]}]
  puts "$cell_name: $count of [llength $bits] bits of $bus have $kind"
  if { [llength $bits] == 0 } {
    lappend failures "no port $bus"
  } elseif { [llength $missing] } {
    lappend failures "[llength $missing] bits of $bus without $kind, first [lindex $missing 0]"
  }
}
if { [llength $failures] } {
  stop [join $failures {, }]
}

# PINS
# The ports of the netlist's module, bit by bit, with their directions.
set file [open $::env(VIEW_NETLIST)]
set inside 0
set body {}
while { [gets $file line] >= 0 } {
  if { [string match "module $cell_name *" $line] } {
    set inside 1
  } elseif { $inside && [string match endmodule* $line] } {
    break
  } elseif { $inside && [regexp {^\s*(input|output|inout)\s} $line] } {
    lappend body $line
  }
}
close $file
if { !$inside } {
  stop "$::env(VIEW_NETLIST) has no module $cell_name"
}
set ports {}
set declarations {}
foreach {line direction msb lsb names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} [join $body \n]] {
  foreach name [split [string map {" " ""} $names] ,] {
    lappend declarations [list $name $direction $msb $lsb]
    if { $msb eq "" } {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if { ![dict size $ports] } {
  stop "no ports in module $cell_name of $::env(VIEW_NETLIST)"
}

set pins {}
set iterator [$cell liberty_port_iterator]
while { [$iterator has_next] } {
  set port [$iterator next]
  if { [$port is_pwr_gnd] } continue
  if { [$port has_members] } {
    set members [$port member_iterator]
    while { [$members has_next] } {
      set bit [$members next]
      dict set pins [$bit name] [get_property $bit direction]
    }
    $members finish
  } else {
    dict set pins [$port name] [get_property $port direction]
  }
}
$iterator finish

# The supplies, USE POWER or GROUND in the abstract, are plain inputs in the
# view and are not in the netlist.
set lef [read [set file [open $::env(VIEW_LEF)]]]
close $file
set supplies [lmap {match name} [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (?:POWER|GROUND) ;} $lef] {set name}]
set mismatches {}
foreach name $supplies {
  if { [dict exists $pins $name] && ![dict exists $ports $name] } {
    if { [lsearch -exact $arced $name] >= 0 } {
      lappend mismatches "supply $name has timing arcs"
    }
    dict unset pins $name
  }
}
dict for {name direction} $ports {
  if { ![dict exists $pins $name] } {
    lappend mismatches "$name ($direction) is not in the Liberty"
  } elseif { [dict get $pins $name] ne $direction } {
    lappend mismatches "$name is [dict get $pins $name] in the Liberty and $direction in the netlist"
  }
}
dict for {name direction} $pins {
  if { ![dict exists $ports $name] } {
    lappend mismatches "$name ($direction) is not in the netlist"
  }
}
puts "$cell_name: [dict size $pins] signal pins in the Liberty, [dict size $ports] port bits in the netlist,\
  [llength $mismatches] differ (supplies [join $supplies {, }] left out)"
foreach mismatch [lrange $mismatches 0 4] {
  puts "  $mismatch"
}
if { [llength $mismatches] } {
  stop "[llength $mismatches] pins differ from the netlist, first [lindex $mismatches 0]"
}

# SIGN-OFF
# Sign-off's slack of each output port (ns), its budgets and the latency of
# the register that the budgets count from.
set tsv [open $::env(VIEW_SIGNOFF)/sta.tsv]
set period ""
set uncertainty 0
set reference ""
set output_delay {}
set input_delay {}
set output_slack {}
set input_slack {}
while { [gets $tsv line] >= 0 } {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    sdc {
      lassign $fields - command value
      set target [lindex $fields end]
      if { $command eq "set_clock_uncertainty" && $value eq "-setup" } {
        set uncertainty [expr {1000 * [lindex $fields 3]}]
      } elseif { $command in {set_output_delay set_input_delay} && "-max" in $fields && "clocks:clk" in $fields &&
                 [string match ports:* $target] } {
        dict set [expr {$command eq "set_output_delay" ? "output_delay" : "input_delay"}] \
          [string range $target 6 end] [expr {1000 * $value}]
      }
    }
    clock {
      if { [lindex $fields 1] eq "clk" } {
        set period [expr {1000 * [lindex $fields 2]}]
      }
    }
    reference {
      if { [lindex $fields 1] eq "clk" } {
        set reference [expr {1000 * [lindex $fields 3]}]
      }
    }
    slack {
      lassign $fields - side type - value endpoint startpoint
      if { $side ne "max" } continue
      if { $type eq "output setup" } {
        dict set output_slack $endpoint [expr {1000 * $value}]
      } elseif { [dict exists $ports $startpoint] } {
        dict lappend input_slack $startpoint [expr {1000 * $value}]
      }
    }
  }
}
close $tsv
if { $period eq "" || $reference eq "" || ![dict size $output_slack] } {
  stop "no clk period, reference latency or output slacks in $::env(VIEW_SIGNOFF)/sta.tsv"
}

# MODEL
# The view is placed in a wrapper with sign-off's port driver and load, and
# its clock comes through the driver, as at sign-off.
set netlist [file join $::env(VIEW_CHECK_DIR) [file rootname [file tail $lib]].v]
file mkdir [file dirname $netlist]
set file [open $netlist w]
puts $file "module view_check ([join [lmap declaration $declarations {lindex $declaration 0}] {, }]);"
foreach declaration $declarations {
  lassign $declaration name direction msb lsb
  puts $file "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $file "  $cell_name block ([join [lmap declaration $declarations {expr {".[lindex $declaration 0]([lindex $declaration 0])"}}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design view_check

create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::grade(driver) -pin $::grade(driver_pin) [all_inputs]
set_load $::grade(load) [all_outputs]
set_input_delay 0 -clock clk [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

# REFERENCE AND TOLERANCE
# Sign-off counts its budgets from the reference register's mean latency,
# midway between early and late, and times both the launch of an input and
# the capture of an output from its late arrival. The late arrival is taken
# as the mean scaled by the clock cells' late derate over the mean derate,
# and is off by less than half the early-to-late spread. The view leaves the
# derate out of the cells at its ports, one at each end of an arc (up to
# 40 ps each), and table interpolation adds under 2 ps.
set aged [expr {$::env(VIEW_CORNER) eq "slow" || [string match *_aged.lib $lib]}]
set late [expr {$aged ? $::grade(late_aged) : $::grade(late)}]
set data_late [expr {$::env(VIEW_CORNER) eq "slow" ? $::grade(late_aged) : $::grade(late)}]
set late_reference [expr {$reference * 2 * $late / ($late + $::grade(early))}]
set tolerance [expr {$reference * ($late - $::grade(early)) / 2 + 2 * 40 * ($data_late - 1) + 2.0}]
puts [format "reference latency %.1f ps, late %.1f ps (clock cells' late derate %.4f), tolerance %.1f ps" \
  $reference $late_reference $late $tolerance]

# CLOCK TO OUTPUT
# Sign-off's arrival at an output is the period, less its budget and the
# setup uncertainty, plus the reference's late latency, less its slack.
set rows {}
dict for {port slack} $output_slack {
  if { ![dict exists $output_delay $port] } continue
  set model [expr {$period - [get_property [get_ports $port] slack_max]}]
  set signoff [expr {$period + $late_reference - $uncertainty - [dict get $output_delay $port] - $slack}]
  lappend rows [list $port $model $signoff [expr {$model - $signoff}]]
}
if { ![llength $rows] } {
  stop "no output port of sign-off with a budget"
}

# INPUT TO REGISTER
# Sign-off lists the ports that start an endpoint's worst path. The model's
# setup at such a port must cover sign-off's, and the slowest arcs must
# agree both ways where sign-off lists them.
set input_rows {}
dict for {port slacks} $input_slack {
  if { ![dict exists $input_delay $port] || $port eq "clk" } continue
  set model [expr {$period - [get_property [get_ports $port] slack_max]}]
  set signoff [expr {$period - $uncertainty - [dict get $input_delay $port] - $late_reference - [tcl::mathfunc::min {*}$slacks]}]
  lappend input_rows [list $port $model $signoff [expr {$model - $signoff}]]
}

proc show {title rows} {
  puts $title
  puts [format "  %-22s %9s %9s %8s" port "view ps" "sign-off" "diff"]
  foreach row $rows {
    puts [format "  %-22s %9.1f %9.1f %8.1f" {*}$row]
  }
}
set rows [lsort -real -decreasing -index 1 $rows]
show "slowest clock-to-output arcs, view against sign-off's arrival:" [lrange $rows 0 4]
set off [lmap row $rows {expr {abs([lindex $row 3]) > $tolerance ? $row : [continue]}}]
set worst_view [lindex $rows 0 1]
set worst_signoff [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
puts [format "  %d output ports compared, %d off by more than %.1f ps, slowest %.1f ps in the view and %.1f ps in sign-off" \
  [llength $rows] [llength $off] $tolerance $worst_view $worst_signoff]
if { [llength $off] } {
  show "  outputs off:" [lrange $off 0 4]
  lappend failures "[llength $off] output arcs off sign-off by more than [format %.1f $tolerance] ps"
}

set input_rows [lsort -real -decreasing -index 1 $input_rows]
set input_off {}
foreach row $input_rows {
  lassign $row port model signoff difference
  if { $difference < -$tolerance || $row in [lrange $input_rows 0 4] && $difference > $tolerance } {
    lappend input_off $row
  }
}
if { [llength $input_rows] } {
  show "slowest setup arcs of the ports that sign-off lists, view against sign-off's requirement:" [lrange $input_rows 0 4]
}
puts [format "  %d input ports compared, %d off" [llength $input_rows] [llength $input_off]]
if { [llength $input_off] } {
  show "  inputs off:" [lrange $input_off 0 4]
  lappend failures "[llength $input_off] setup arcs off sign-off by more than [format %.1f $tolerance] ps"
}
if { [llength $failures] } {
  stop [join $failures {, }]
}
puts "view_liberty: pass"
