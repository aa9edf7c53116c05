set lib $::env(VIEW_LIB)
set cell_name $::env(VIEW_CELL)
set input $::env(VIEW_INPUT)
set output $::env(VIEW_OUTPUT)

proc stop {message} {
  puts "view_liberty: FAIL, $message"
  exit 1
}

if { ![file exists $lib] || [file size $lib] == 0 } {
  stop "$lib is missing or empty"
}
read_liberty $lib
set cell [get_lib_cells -quiet */$cell_name]
if { [llength $cell] != 1 } {
  stop "$lib has no cell $cell_name"
}

# ARCS
# Every bit of the input bus needs a setup arc, and every bit of the output
# bus a clock-to-output arc.
set setup {}
set clock_to_output {}
foreach arcs [$cell timing_arc_sets] {
  if { [$arcs from] eq "NULL" } continue
  set to [[$arcs to] name]
  set from [[$arcs from] name]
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

# BIT 0 OF EACH BUS
# The arcs are evaluated on an instance of the cell with nothing connected,
# so at the smallest load and input slew of the tables.
set netlist [file join $::env(VIEW_CHECK_DIR) [file rootname [file tail $lib]].v]
file mkdir [file dirname $netlist]
set file [open $netlist w]
puts $file "module view_check;\n  $cell_name block ();\nendmodule"
close $file
read_verilog $netlist
link_design view_check
report_dcalc -from block/[dict get $setup "$input\[0\]"] -to "block/$input\[0\]"
report_dcalc -from block/[dict get $clock_to_output "$output\[0\]"] -to "block/$output\[0\]"
puts "view_liberty: pass"
