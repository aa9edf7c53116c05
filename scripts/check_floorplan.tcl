source [file join [file dirname [info script]] floorplan_checks.tcl]

# DATABASE
read_design_and_liberty
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
puts "Checking $design in $::env(CHECK_ODB)"

# TARGETS
# Utilization is the cells, taps and macros over the core, as sign-off
# counts it.
set utilization_target 52.0
set utilization_tolerance 3.0
set top_layer M5
set pin_edges {
  tac_slice {
    west  {acc_valid acc_first acc_bank acc_index acc_data}
    east  {out_valid out_residue}
    north {clk rst acc_read_kill acc_write_kill drain_valid drain_bank drain_component
           drain_index drain_q drain_mu scan_en scan_in scan_out}
  }
}
set edge_layers {west M4 east M4 north M5 south M5}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr double([$core dx]) * [$core dy]]
set used_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set used_area [expr $used_area + double([$master getWidth]) * [$master getHeight]]
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set utilization [expr 100.0 * $used_area / $core_area]
puts [format "utilization %.1f%% (target %.0f%% within %.0f points)" \
  $utilization $utilization_target $utilization_tolerance]
if { abs($utilization - $utilization_target) > $utilization_tolerance } {
  fail [format "utilization %.1f%% is not near %.0f%%" $utilization $utilization_target]
}

# KEEP-OUTS
# No row may come closer to a macro than the row halo, and once the cells
# are legal, no cell either.
set legal [expr {![catch {check_placement}]}]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr round($::env(MACRO_ROWS_HALO_X) * $dbu)]
set halo_y [expr round($::env(MACRO_ROWS_HALO_Y) * $dbu)]
if { $halo_x <= 0 || $halo_y <= 0 } {
  fail "macro keep-out is not set"
}
proc overlaps { box x1 y1 x2 y2 } {
  return [expr [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1]
}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr [$box xMin] - $halo_x]
  set y1 [expr [$box yMin] - $halo_y]
  set x2 [expr [$box xMax] + $halo_x]
  set y2 [expr [$box yMax] + $halo_y]
  foreach row [$block getRows] {
    if { [overlaps [$row getBBox] $x1 $y1 $x2 $y2] } {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
  if { !$legal } {
    continue
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2] } {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
puts "keep-outs [microns $halo_x] x [microns $halo_y] um around [llength $macros] macros,\
  cells [expr {$legal ? "checked" : "not legal yet, not checked"}]"

# PIN EDGES AND LAYERS
check_pin_edges $block [dict get $pin_edges $design] $edge_layers
puts "pins checked against the $design edge table"

# NETS THROUGH BUFFERS
# Buffers that the flow adds are looked through on the SRAM write data, the
# scan enable and the chains.
proc buffer_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [get_property [get_cells [[$iterm getInst] getName]] is_buffer] } {
      return [$iterm getInst]
    }
  }
  return ""
}
proc source_net { net } {
  while { [set buffer [buffer_driver $net]] != "" } {
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}
proc sinks { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [get_property [get_cells [[$iterm getInst] getName]] is_buffer] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] } {
          lappend result {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend result $iterm
    }
  }
  foreach term [$net getBTerms] {
    if { [$term getIoType] == "OUTPUT" } {
      lappend result $term
    }
  }
  return $result
}

# MACROS
# Each pair of SRAMs shares its write data. The west one is mirrored and
# the east one is not, so that both pin edges face the channel between them.
set pairs {}
foreach macro $macros {
  dict lappend pairs [[source_net [[$macro findITerm "wdata_in\[0\]"] getNet]] getName] $macro
}
dict for {net pair} $pairs {
  if { [llength $pair] != 2 } {
    fail "[llength $pair] macros share write data $net"
    continue
  }
  set pair [lsort -command {apply {{a b} {expr [[$a getBBox] xMin] - [[$b getBBox] xMin]}}} $pair]
  lassign $pair west east
  if { [$west getOrient] != "MY" || [$east getOrient] != "R0" } {
    fail "pair [$west getName], [$east getName] is [$west getOrient], [$east getOrient], expected MY, R0"
  }
  set channel [expr [[$east getBBox] xMin] - [[$west getBBox] xMax]]
  if { $channel <= 0 || [[$west getBBox] yMin] != [[$east getBBox] yMin] } {
    fail "pair [$west getName], [$east getName] does not face a channel"
  }
  puts "pair [$west getName] MY, [$east getName] R0, channel [microns $channel] um"
}
set south [lsort -integer -unique [lmap macro $macros {[$macro getBBox] yMin}]]
if { [llength $south] != 1 || [expr [lindex $south 0] - [$core yMin]] > 2 * $halo_y } {
  fail "macros do not stand in one row along the south edge of the core"
}

# SCAN
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] findMTerm SI] != "NULL" ? $inst : [continue]}
}]
set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if { $plain > 0 } {
  fail "$plain flops are not scan flops"
}
set enable_faults 0
foreach flop $flops {
  set net [[$flop findITerm SE] getNet]
  if { $net == "NULL" || [source_net $net] != $scan_enable } {
    incr enable_faults
  }
}
if { $enable_faults > 0 } {
  fail "$enable_faults scan flops have SE off scan_en"
}

set ports {}
foreach term [$block getBTerms] {
  dict set ports $term 1
}
set chained 0
set lengths {}
set chain 0
while { [set scan_in [$block findBTerm "scan_in\[$chain\]"]] != "NULL" } {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set net [$scan_in getNet]
  set ended 0
  while { !$ended } {
    set next {}
    foreach sink [sinks $net] {
      if { [dict exists $ports $sink] || [[$sink getMTerm] getName] == "SI" } {
        lappend next $sink
      }
    }
    if { [llength $next] != 1 } {
      fail "chain $chain breaks after $length flops ([llength $next] scan loads)"
      break
    }
    set next [lindex $next 0]
    if { [dict exists $ports $next] } {
      if { $next != $scan_out } {
        fail "chain $chain ends on [$next getName]"
      }
      set ended 1
    } else {
      incr length
      set net [[[$next getInst] findITerm QN] getNet]
    }
  }
  lappend lengths $length
  incr chained $length
  incr chain
}
puts "scan: [llength $flops] flops, chains of [join $lengths {, }], SE on scan_en"
if { $chain == 0 || $chained != [llength $flops] } {
  fail "chains hold $chained of [llength $flops] scan flops"
}
if { $chain > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  fail "chains are not balanced: [join $lengths {, }]"
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if { $::env(MAX_ROUTING_LAYER) != $top_layer } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $top_layer"
}
foreach net [$block getNets] {
  foreach layer [special_wires_above $net $top_level] {
    fail "[$net getName] has a supply wire on [$layer getName]"
  }
}
check_pin_layers $block $top_level 1
puts "layers: nothing above $top_layer"

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
