source [file join [file dirname [info script]] floorplan_checks.tcl]

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "Checking [$block getName] in $::env(CHECK_ODB)"

# TARGETS
set channel_limit 12.0
set signal_top M7
set pin_edges {
  west  {op_* pt_in_*}
  east  {res_* ks_* pt_out_*}
  north {ring_* clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}
}
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7}}

# GRID
# One step down is the least common multiple of the row height and the M4
# pitch, which the die height is rounded to.
proc common_step { a b } {
  set product [expr { $a * $b }]
  while { $b } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return [expr { $product / $a }]
}
set row [lindex [$block getRows] 0]
if { $row == "NULL" || $row == "" } {
  fail "no rows"
  exit 1
}
set y_step [common_step [[$row getSite] getHeight] [[$tech findLayer M4] getPitch]]

# DIE
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
puts "die [microns $width] x [microns $height] um, ratio [format %.4f [expr { double($width) / $height }]],\
  grid step [microns $y_step] um"
if { abs($width - 2 * $height) > $y_step } {
  fail "die [microns $width] x [microns $height] um is not 2:1 with the long side east-west"
}

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend slices $inst
  }
}
set count [llength $slices]
if { $count == 0 || $count % 2 } {
  fail "$count slices, expected an even number above zero"
}
set rows {}
foreach slice $slices {
  dict lappend rows [[$slice getBBox] yMin] $slice
}
set row_origins [lsort -integer [dict keys $rows]]
set slice_rows {}
if { [llength $row_origins] == 2 } {
  set slice_rows [list south [lindex $row_origins 0] R0 north [lindex $row_origins 1] MX]
} else {
  fail "slices stand in [llength $row_origins] rows, expected 2"
}
set columns {}
foreach {side origin orient} $slice_rows {
  set members [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} \
    [dict get $rows $origin]]
  if { [llength $members] != $count / 2 } {
    fail "$side row holds [llength $members] slices, expected [expr { $count / 2 }]"
  }
  set gaps {}
  set previous ""
  foreach slice $members {
    if { [$slice getOrient] != $orient } {
      fail "[$slice getName] in the $side row is [$slice getOrient], expected $orient"
    }
    if { $previous != "" } {
      set gap [expr { [[$slice getBBox] xMin] - [[$previous getBBox] xMax] }]
      lappend gaps [microns $gap]
      if { $gap <= 0 || $gap > round($channel_limit * $dbu) } {
        fail "channel between [$previous getName] and [$slice getName] is [microns $gap] um"
      }
    }
    set previous $slice
  }
  dict set columns $side [lmap slice $members {[$slice getBBox] xMin}]
  puts "$side row ($orient): [llength $members] slices at y [microns $origin] um, channels [join $gaps {, }] um"
}

# A plain channel runs straight from the south margin to the north one, so
# both rows must share their column edges.
if { [dict size $columns] == 2 && [dict get $columns south] != [dict get $columns north] } {
  fail "the rows do not share their columns"
}

# PIN EDGES
set pin_count [check_pin_edges $block $pin_edges $edge_layers]
puts "$pin_count pins checked against the edge table"

# ROUTING LAYERS
# Signals route up to M7, and M8 and M9 carry only the supply. A routed
# database is judged by its wires, a placed one by the flow's setting.
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
proc above { layer } {
  global signal_level
  return [expr { $layer != "NULL" && [$layer getRoutingLevel] > $signal_level }]
}

set routed 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  incr routed
  $paths begin $wire
  set high ""
  while { [$paths getNextPath $path] } {
    if { [above [$path cget -layer]] } {
      set high [$path cget -layer]
    }
    while { [$paths getNextShape $shape] } {
      if { [above [$shape cget -layer]] } {
        set high [$shape cget -layer]
      }
    }
  }
  if { $high != "" } {
    fail "[$net getName] has signal wire on [$high getName]"
  }
}

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach layer [special_wires_above $net $signal_level] {
    fail "[$net getName] has a special wire on [$layer getName]"
  }
}

check_pin_layers $block $signal_level

if { $routed > 0 } {
  puts "layers: $routed routed signal nets checked against $signal_top"
} elseif { ![info exists ::env(MAX_ROUTING_LAYER)] } {
  fail "not routed and MAX_ROUTING_LAYER is not set"
} elseif { $::env(MAX_ROUTING_LAYER) != $signal_top } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected $signal_top"
} else {
  puts "layers: not routed, MAX_ROUTING_LAYER is $signal_top"
}

if { $failures > 0 } {
  puts "check_top_floorplan: $failures failures"
  exit 1
}
puts "check_top_floorplan: pass"
