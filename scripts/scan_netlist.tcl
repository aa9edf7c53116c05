read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set design [$block getName]
set work $::env(SCAN_DIR)
puts "Scan netlist of $design from $::env(SCAN_ODB)"

# Faults of the chain order go to the testbench, which fails on them after
# simulating the rest.
set faults {}
proc fault { message } {
  global faults
  puts "FAIL: $message"
  lappend faults $message
}

# Names as the netlist writes them.
proc verilog_name { name } {
  set name [string map {\\ ""} $name]
  if { [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] } {
    return $name
  }
  return "\\$name "
}

# CHAIN ORDER
# The stitch report gives each chain by its ports and lists the flops from
# scan_in to scan_out.
array set chain_flops {}
if { [file readable $::env(SCAN_CHAINS)] } {
  set report [open $::env(SCAN_CHAINS)]
  set chain ""
  while { [gets $report line] >= 0 } {
    if { [regexp {^chain [0-9]+: scan_in\[([0-9]+)\] to scan_out\[([0-9]+)\], ([0-9]+) flops} $line -> in out count] } {
      if { $in != $out } {
        fault "chain from scan_in\[$in\] ends at scan_out\[$out\]"
      }
      set chain $in
      set chain_flops($chain) {}
      set declared($chain) $count
    } elseif { [regexp {^  (\S+)$} $line -> name] && $chain != "" } {
      lappend chain_flops($chain) $name
    } elseif { [string trim $line] != "" } {
      fault "unread line in the chain report: $line"
    }
  }
  close $report
} else {
  puts "no chain report at $::env(SCAN_CHAINS)"
}

set listed {}
set elements {}
foreach chain [array names chain_flops] {
  if { [llength $chain_flops($chain)] != $declared($chain) } {
    fault "chain $chain lists [llength $chain_flops($chain)] flops, its title $declared($chain)"
  }
  set position 0
  foreach name $chain_flops($chain) {
    incr position
    set inst [$block findInst $name]
    if { $inst == "NULL" || [[$inst getMaster] findMTerm SI] == "NULL" } {
      fault "chain $chain lists $name, which is no scan flop in the database"
      continue
    }
    if { [dict exists $listed $name] } {
      fault "$name is listed twice"
    }
    dict set listed $name $chain
    lappend elements [list $chain $position 1 "[verilog_name $name].QN" $name]
  }
}

set flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] == "NULL" } {
    continue
  }
  incr flops
  if { ![dict exists $listed [$inst getName]] } {
    fault "[$inst getName] is in no chain of the report"
  }
}
puts "$flops scan flops, [dict size $listed] in the chain report"

# BLOCK CHAINS
# A hardened slice stands in as a stub with one plain flop a chain, so that
# each of its chains reads as one stage between the top's ports. Slice s
# owns the top's chains 2s and 2s + 1.
set stubs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master findMTerm "scan_in\[0\]"] == "NULL" } {
    continue
  }
  dict set stubs [$master getName] $master
  if { ![regexp {\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> slice] } {
    fault "no slice number in [$inst getName]"
    continue
  }
  set bit 0
  while { [$master findMTerm "scan_in\[$bit\]"] != "NULL" } {
    set chain [expr { 2 * $slice + $bit }]
    if { [info exists chain_flops($chain)] } {
      fault "chain $chain is both in the report and on [$inst getName]"
    }
    set chain_flops($chain) [list [$inst getName]]
    lappend elements [list $chain 1 0 "[verilog_name [$inst getName]].stage\[$bit\]" "[$inst getName] scan_in\[$bit\]"]
    incr bit
  }
}

# PORTS
set ports {}
foreach term [$block getBTerms] {
  if { [[$term getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  if { ![dict exists $ports $name] || [dict get $ports $name] < $bit } {
    dict set ports $name $bit
  }
}
if { ![dict exists $ports scan_in] } {
  fault "$design has no scan_in port"
  dict set ports scan_in 0
}
set chains [expr { [dict get $ports scan_in] + 1 }]
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { ![info exists chain_flops($chain)] } {
    fault "scan_in\[$chain\] has no chain order"
  }
}

# NETLIST
# Taps, fill and decap have no signal pins and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr { [$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm }
    }]
    if { [llength $signals] == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/netlist.v

# STUBS
set stub_file [open $work/stubs.v w]
dict for {name master} $stubs {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$mterm getName]
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $pin -> pin bit
    if { ![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $bit } {
      dict set pins $pin [list [string tolower [$mterm getIoType]] $bit [$mterm getSigType]]
    }
  }
  puts $stub_file "module $name ([join [dict keys $pins] {, }]);"
  dict for {pin info} $pins {
    lassign $info direction msb type
    if { $direction == "inout" } {
      set direction input
    }
    puts $stub_file "  $direction \[$msb:0\] $pin;"
    if { $type == "CLOCK" } {
      set clock $pin
    }
  }
  puts $stub_file "  reg \[[lindex [dict get $pins scan_in] 1]:0\] stage;"
  puts $stub_file "  always @(posedge $clock) stage <= scan_in;"
  dict for {pin info} $pins {
    if { [lindex $info 0] == "output" } {
      puts $stub_file "  assign $pin = [expr { $pin == "scan_out" ? "stage" : 0 }];"
    }
  }
  puts $stub_file "endmodule"
}
close $stub_file

# TESTBENCH TABLES
set longest 1
for { set chain 0 } { $chain < $chains } { incr chain } {
  set length($chain) 0
  set parity($chain) 0
}
set elements [lsort -integer -index 1 $elements]
set elements [lsort -integer -index 0 $elements]
foreach element $elements {
  lassign $element chain position inverts
  set length($chain) $position
  set parity($chain) [expr { $parity($chain) ^ $inverts }]
  set longest [expr { max($longest, $position) }]
}

set sizes [open $work/scan_sizes.vh w]
puts $sizes "localparam CHAINS = $chains;"
puts $sizes "localparam LONGEST = $longest;"
puts $sizes "localparam ORDER_FAULTS = [llength $faults];"
close $sizes

set tables [open $work/scan_chains.vh w]
puts $tables "$design dut ("
set connections {}
dict for {port msb} $ports {
  switch $port {
    clk - ring_clk { set value shift_clock }
    scan_in { set value scan_in }
    scan_out { set value scan_out }
    scan_en - test_mode - rst_n - ring_rst_n { set value "1'b1" }
    default { set value "" }
  }
  set term [$block findBTerm $port]
  if { $term == "NULL" } {
    set term [$block findBTerm "$port\[0\]"]
  }
  if { $value == "" && [$term getIoType] == "INPUT" } {
    set value "'0"
  }
  lappend connections "  .$port\($value\)"
}
puts $tables "[join $connections ,\n]\n);"
puts $tables "initial begin"
for { set chain 0 } { $chain < $chains } { incr chain } {
  puts $tables "  chain_length\[$chain\] = $length($chain);"
  puts $tables "  chain_parity\[$chain\] = $parity($chain);"
}
puts $tables "end"
puts $tables "task check_chain_stages;"
puts $tables "begin"
set parity_so_far {}
foreach element $elements {
  lassign $element chain position inverts path name
  if { ![dict exists $parity_so_far $chain] } {
    dict set parity_so_far $chain 0
  }
  dict set parity_so_far $chain [expr { [dict get $parity_so_far $chain] ^ $inverts }]
  set label [string map {\\ ""} $name]
  puts $tables "  check_stage($chain, $position, [dict get $parity_so_far $chain], dut.$path, \"$label\");"
}
puts $tables "end"
puts $tables "endtask"
close $tables

puts "chains: [join [lmap chain [lsort -integer [array names length]] {expr {$length($chain)}}] {, }]"
puts "order faults: [llength $faults]"
