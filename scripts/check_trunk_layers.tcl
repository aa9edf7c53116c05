set root [file dirname [file dirname [file normalize [info script]]]]

proc stop {message} {
  puts "trunk_layers: FAIL, $message"
  exit 1
}

proc microns {value} {
  return [format %.1f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# RULES
# Wire below the trunk layers within stub_reach of a pin of its net is pin
# access (a via stack and its jogs) and is not counted.
# In the slice a trunk net feeds a buffer, inverter or clock gate, and at
# least 90% of its other wire must lie on M4 and M5. The rest allows for the
# router's detours around the supply straps and the SRAM pins. A leaf net
# drives only register and SRAM clock pins and is wired among them on M2 and
# M3, within one cluster of the tree builder, at most 20 um across. A leaf
# net with more wire than that below M4 runs part of the tree on the thin
# layers, and fails.
# In the top the trunk is the path that clock_trunk.tcl builds from the clk
# pin to the slices' clk pins, and every wire of it lies on M6 or M7. The
# trees below the taps are local to the spine and columns and are listed, not
# judged.
set stub_reach 1.0
set required_share {tac_slice 90 tac_top 100}
set leaf_limit 20.0
set top_trunk {clk clock_root clock_trunk_* clock_branch clock_arm_* clock_tap_*}

# DATABASE
if { ![info exists ::env(TRUNK_ODB)] || ![file exists $::env(TRUNK_ODB)] } {
  stop "no database '[expr { [info exists ::env(TRUNK_ODB)] ? $::env(TRUNK_ODB) : "" }]'"
}
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round($stub_reach * $dbu) }]

set grade_file $root/build/grade/grade_setup.tcl
if { ![file exists $grade_file] } {
  stop "no grade set-up $grade_file"
}
source $grade_file
if { ![info exists ::grade(trunk,$design)] || ![dict exists $required_share $design] } {
  stop "no trunk rule for $design"
}
set trunk_layers $::grade(trunk,$design)
set lowest [tcl::mathfunc::min {*}[lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]]
puts "Clock wiring of $design in $::env(TRUNK_ODB): trunk layers [join $trunk_layers {, }],\
  pin stubs within [format %.1f $stub_reach] um of a pin"

# CLOCK NETS
# The nets marked as clock nets, and any that a buffer, inverter or clock gate
# on one of them drives.
set clock_nets {}
set queue {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_nets $net marked
    lappend queue $net
  }
}
while { [llength $queue] } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set tree_cell [expr { [string match BUF* $master] || [string match *INV* $master] || [string match ICG* $master] }]
    set clock_input [expr { [string match ICG* $master] ? "CLK" : "A" }]
    if { ![$iterm isInputSignal] || !$tree_cell || [[$iterm getMTerm] getName] ne $clock_input } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if { [$output isOutputSignal] && $next ne "NULL" && ![dict exists $clock_nets $next] } {
        dict set clock_nets $next traced
        lappend queue $next
      }
    }
  }
}
if { ![dict size $clock_nets] } {
  stop "$design has no clock nets"
}
set traced [llength [lsearch -all [dict values $clock_nets] traced]]
puts "[dict size $clock_nets] clock nets, $traced of them found through the tree without a clock mark"

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}]
}

# A tree cell drives a clock net with loads.
proc feeds_tree {net} {
  foreach iterm [loads $net] {
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if { [$output isOutputSignal] && $next ne "NULL" && [dict exists $::clock_nets $next] &&
           [llength [loads $next]] } {
        return 1
      }
    }
  }
  return 0
}

# WIRE
# Length in DBU on the trunk layers, in pin stubs, and elsewhere, by the
# centre lines of the routed segments. A stub is the part of a segment below
# the trunk layers that lies within reach of a pin's box.
proc covered {low high intervals} {
  set total 0
  set done $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    set from [expr { max($from, $done) }]
    set to [expr { min($to, $high) }]
    if { $to > $from } {
      incr total [expr { $to - $from }]
      set done $to
    }
  }
  return $total
}

proc measure {net} {
  global reach trunk_layers lowest
  set boxes {}
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    set box [$object getBBox]
    lappend boxes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  set result {wired 0 trunk 0 stub 0 off 0}
  set off_layers {}
  set layers {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return [list $result $off_layers $layers]
  }
  dict set result wired 1
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    set point [$path cget -point]
    set x0 [$point getX]
    set y0 [$point getY]
    while { [$paths getNextShape $shape] } {
      set point [$shape cget -point]
      set x1 [$point getX]
      set y1 [$point getY]
      set layer [$shape cget -layer]
      set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { [[$shape cget -shape] isVia] } {
        set length 0
      }
      if { $length > 0 } {
        dict incr layers [$layer getName] $length
      }
      if { [$layer getName] in $trunk_layers } {
        dict incr result trunk $length
      } elseif { $length > 0 } {
        set stub 0
        if { [$layer getRoutingLevel] < $lowest } {
          set spans {}
          foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if { $y0 == $y1 && $y0 >= $by0 && $y0 <= $by1 } {
              lappend spans [list $bx0 $bx1]
            } elseif { $x0 == $x1 && $x0 >= $bx0 && $x0 <= $bx1 } {
              lappend spans [list $by0 $by1]
            }
          }
          if { $y0 == $y1 } {
            set stub [covered [expr { min($x0, $x1) }] [expr { max($x0, $x1) }] $spans]
          } else {
            set stub [covered [expr { min($y0, $y1) }] [expr { max($y0, $y1) }] $spans]
          }
        }
        dict incr result stub $stub
        dict incr result off [expr { $length - $stub }]
        if { $length > $stub } {
          dict incr off_layers [$layer getName] [expr { $length - $stub }]
        }
      }
      set x0 $x1
      set y0 $y1
    }
  }
  return [list $result $off_layers $layers]
}

# NETS
set rows {trunk {} leaf {} local {}}
foreach net [dict keys $clock_nets] {
  if { ![llength [loads $net]] } {
    continue
  }
  if { $design eq "tac_top" } {
    set kind local
    foreach pattern $top_trunk {
      if { [string match $pattern [$net getName]] } {
        set kind trunk
      }
    }
  } else {
    set kind [expr { [feeds_tree $net] ? "trunk" : "leaf" }]
  }
  lassign [measure $net] lengths off_layers layers
  set trunk [dict get $lengths trunk]
  set off [dict get $lengths off]
  set net_share [expr { $trunk + $off ? 100.0 * $trunk / ($trunk + $off) : 100.0 }]
  dict lappend rows $kind [list [$net getName] [llength [loads $net]] $trunk [dict get $lengths stub] $off \
    $net_share $off_layers [dict get $lengths wired] $layers]
}
if { ![llength [dict get $rows trunk]] } {
  stop "no trunk nets in $design"
}
if { $design eq "tac_top" } {
  foreach name {clock_root clock_branch clock_tap_*} {
    if { [lsearch -glob [lmap row [dict get $rows trunk] {lindex $row 0}] $name] < 0 } {
      stop "no trunk net $name in $design"
    }
  }
}

# REPORT
# Lengths by layer, lowest first, stubs included.
proc by_layer {layers} {
  set order [lsort -integer -index 1 [lmap {name length} $layers {list $name [[[ord::get_db_tech] findLayer $name] getRoutingLevel]}]]
  return [join [lmap entry $order {expr {"[lindex $entry 0] [microns [dict get $layers [lindex $entry 0]]]"}}] {, }]
}

proc row_text {row verdict} {
  lassign $row name loads trunk stub off share off_layers wired layers
  if { !$wired } {
    return [format "  %-4s  no wires  %3d loads  %s" $verdict $loads $name]
  }
  return [format "  %-4s %5.1f%%  trunk %6s  stubs %5s  off %6s um  %3d loads  %s (%s)" $verdict $share \
    [microns $trunk] [microns $stub] [microns $off] $loads $name [by_layer $layers]]
}

set unrouted {trunk {} leaf {}}
set failed {trunk {} leaf {}}
set share [dict get $required_share $design]
set limits [list trunk "at least $share% of the wire beyond the stubs on [join $trunk_layers {, }]" \
  leaf "at most [format %.0f $leaf_limit] um of wire beyond the stubs off [join $trunk_layers {, }]" \
  local "not judged"]
foreach kind {trunk leaf local} {
  set list [dict get $rows $kind]
  if { ![llength $list] } {
    continue
  }
  puts "$kind nets, [llength $list], [dict get $limits $kind]:"
  set totals {}
  foreach row $list {
    dict for {layer length} [lindex $row 8] {
      dict incr totals $layer $length
    }
  }
  if { [dict size $totals] } {
    set total [tcl::mathop::+ {*}[dict values $totals]]
    set lower 0
    dict for {layer length} $totals {
      if { [[$tech findLayer $layer] getRoutingLevel] < $lowest } {
        incr lower $length
      }
    }
    puts [format "  wire of all %d %s nets: %s um (%.1f%% below %s, stubs included)" [llength $list] $kind \
      [by_layer $totals] [expr { 100.0 * $lower / $total }] [lindex $trunk_layers 0]]
  }
  set list [lsort -integer -decreasing -index 4 $list]
  if { $kind eq "trunk" } {
    set list [lsort -real -index 5 $list]
  }
  if { $kind eq "local" } {
    set bare [llength [lmap row $list {expr { [lindex $row 7] ? [continue] : 1 }}]]
    set list [lrange [lmap row $list {expr { [lindex $row 4] ? $row : [continue] }}] 0 4]
    puts "  $bare without wires[expr { [llength $list] ? ", the most wire off [join $trunk_layers {, }] on:" : "" }]"
  }
  foreach row $list {
    lassign $row name loads trunk stub off net_share off_layers wired
    set verdict pass
    if { $kind eq "local" } {
      set verdict -
    } elseif { !$wired } {
      set verdict FAIL
      dict lappend unrouted $kind $name
    } elseif { $kind eq "trunk" && $net_share < $share || $kind eq "leaf" && $off > $leaf_limit * $dbu } {
      set verdict FAIL
      dict lappend failed $kind $name
    }
    puts [row_text $row $verdict]
  }
}

proc some {names} {
  return "[join [lrange $names 0 2] {, }][expr { [llength $names] > 3 ? ", ..." : "" }]"
}
set problems {}
foreach kind {trunk leaf} {
  set names [dict get $unrouted $kind]
  if { [llength $names] } {
    lappend problems "[llength $names] of [llength [dict get $rows $kind]] $kind nets have no wires: [some $names]"
  }
  set names [dict get $failed $kind]
  if { [llength $names] } {
    lappend problems "[llength $names] $kind nets miss the rule: [some $names]"
  }
}
if { [llength $problems] } {
  puts "trunk_layers: FAIL, [join $problems {; }]"
  exit 1
}
puts "trunk_layers: pass"
