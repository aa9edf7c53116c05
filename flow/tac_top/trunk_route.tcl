# TRUNK ROUTING (ECO on the routed top, first of two sessions)
# The clock trunk (clock_trunk.tcl: the root, the trunk, the branch, the
# arms and the taps) is meant to lie on M6 and M7 from pin to pin. The global
# router routes clock nets from M4 up (MIN_CLK_ROUTING_LAYER), and where M6
# is full round the clock column it takes a trunk net down to M4 or M5 for a
# few microns; the detailed router changes M6 tracks through short M5 jogs
# as well, outside its guides. Run clean-12 left clock_branch and clock_tap_1
# with 1.3 um each below M6 away from their pins (three M5 jogs on the
# branch's west half, an M4 step of 1.1 um on the tap next to the clock
# column), and neither the router's layer range nor its guides can hold
# single nets off M2 to M5.
#
# So the trunk nets are routed again on their own, in a copy of the routed
# top: every other signal and clock net is removed, and its wires stay behind
# as obstructions where the trunk can reach them (every layer from V5 up,
# every layer near a trunk pin). M2 to M5 are blocked everywhere but within
# TOP_TRUNK_PIN_REACH um of a trunk pin, so the router has the pin's via
# stack there and M6 and M7 beyond it. The routes are written out as a wire
# list that trunk_apply.tcl puts into the routed top in place of the old
# trunk wires. The stage stops if the router leaves a marker.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_5_eco_swap.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# TRUNK NETS
set trunk {}
foreach net [$block getNets] {
  foreach pattern $::env(TOP_TRUNK_NETS) {
    if { [string match $pattern [$net getName]] } {
      lappend trunk $net
      break
    }
  }
}
if { ![llength $trunk] } {
  utl::error FLW 951 "No nets match TOP_TRUNK_NETS ($::env(TOP_TRUNK_NETS))."
}
foreach net $trunk {
  if { [$net getWire] eq "NULL" } {
    utl::error FLW 952 "Trunk net [$net getName] has no wires in the routed top."
  }
}
utl::info FLW 953 "[llength $trunk] trunk nets: [join [lsort [lmap net $trunk {$net getName}]] {, }]."

# PIN AREAS
# A box round each pin of a trunk net, in which the lower layers stay open.
set reach [expr { round($::env(TOP_TRUNK_PIN_REACH) * $dbu) }]
set holes {}
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend holes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if { $x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1 } {
      return 1
    }
  }
  return 0
}

# OBSTRUCTIONS FROM THE OTHER NETS
# Shapes on the layers the trunk uses between its pins (V5 to M7, and V7 and
# M8 above them) are kept everywhere; shapes on lower layers only near a
# trunk pin, since M2 to M5 are blocked elsewhere. The margin covers the
# widest spacing rule of the lower layers.
set upper {}
foreach name {V5 M6 V6 M7 V7 M8} {
  dict set upper [$tech findLayer $name] 1
}
set margin [expr { round(0.5 * $dbu) }]
set near [lmap hole $holes {lassign $hole x0 y0 x1 y1; list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
  [expr {$x1 + $margin}] [expr {$y1 + $margin}]}]
set kept {}
proc keep {layer box} {
  if { [dict exists $::upper $layer] || [overlaps $box $::near] } {
    lappend ::kept [list $layer {*}$box]
  }
}
set others {}
# The four offsets of a patch: the decoder's rectangle has no Tcl form, so
# they are read from the wire's data at the step and the three operands
# (opcode 11) after it.
proc patch {wire id} {
  set offsets [list [$wire getData $id]]
  foreach index [list [expr { $id + 1 }] [expr { $id + 2 }] [expr { $id + 3 }]] {
    if { [$wire getOpcode $index] != 11 } {
      utl::error FLW 958 "Net [[$wire getNet] getName]: the patch at wire step $id has no four offsets."
    }
    lappend offsets [$wire getData $index]
  }
  return $offsets
}
set decoder [odb::dbWireDecoder]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [lsearch -exact $trunk $net] >= 0 } {
    continue
  }
  lappend others $net
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          keep [$box getTechLayer] [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
            [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
        }
      } else {
        keep [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  # The path iterator passes over the router's patches, which the decoder
  # gives as offsets from the last point on the path's layer.
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
      set layer [$decoder getLayer]
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      lassign [$decoder getPoint] x y
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      lassign [patch $wire [$decoder getJunctionId]] x0 y0 x1 y1
      keep $layer [list [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
    }
  }
}
foreach net $others {
  odb::dbNet_destroy $net
}
foreach entry $kept {
  lassign $entry layer x0 y0 x1 y1
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}
utl::info FLW 954 "[llength $others] other nets removed; [llength $kept] of their shapes kept as obstructions."

# LOWER LAYERS
# M2 to M5 are blocked in bands between the pin areas' edges.
set die [$block getDieArea]
set ys [lsort -integer -unique [concat [$die yMin] [$die yMax] \
  {*}[lmap hole $holes {list [lindex $hole 1] [lindex $hole 3]}]]]
set blocks {}
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
  set spans {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if { $hy0 < $y1 && $y0 < $hy1 } {
      lappend spans [list $hx0 $hx1]
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span hx0 hx1
    if { $hx0 > $x } {
      lappend blocks [list $x $y0 $hx0 $y1]
    }
    set x [expr { max($x, $hx1) }]
  }
  if { $x < [$die xMax] } {
    lappend blocks [list $x $y0 [$die xMax] $y1]
  }
}
foreach name {M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  foreach box $blocks {
    odb::dbObstruction_create $block $layer {*}$box
  }
}
utl::info FLW 955 "M2 to M5 blocked in [llength $blocks] boxes each, open round [llength $holes] trunk pins\
  ($::env(TOP_TRUNK_PIN_REACH) um)."

# ROUTING
foreach net $trunk {
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
}
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $::env(REPORTS_DIR)/5_6_trunk_congestion.rpt
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set drc $::env(REPORTS_DIR)/5_6_trunk_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 {*}$route_args
set markers [expr { [file exists $drc] ? [llength [regexp -all -inline -line {^violation type} [read [open $drc]]]] : -1 }]
if { $markers != 0 } {
  utl::error FLW 956 "The trunk's detailed routing left [expr { $markers < 0 ? "no report" : "$markers markers" }] ($drc)."
}

# The copy is kept for reading the trunk's routes.
write_db $::env(RESULTS_DIR)/5_6_trunk_copy.odb

# WIRE LIST
# One line per net: its name and the wire's decoded steps.
set out [open $::env(RESULTS_DIR)/5_6_trunk_wires.tcl w]
puts $out "# Trunk wires routed by flow/tac_top/trunk_route.tcl; read by trunk_apply.tcl."
foreach net $trunk {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    utl::error FLW 957 "The router left trunk net [$net getName] without wires."
  }
  set steps {}
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set id [$decoder getJunctionId]
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point $id {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext $id {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        lappend steps [list via $id [$via getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[patch $wire $id]]
      } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM - $odb::dbWireDecoder_RULE {
      } default {
        utl::error FLW 958 "Trunk net [$net getName]: wire step $op is not read by this stage."
      }
  }
  puts $out [list [$net getName] $steps]
}
close $out
