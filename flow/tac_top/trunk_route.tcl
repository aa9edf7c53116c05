# The clock trunk (clock_trunk.tcl: the root, the trunk, the branch, the
# arms and the taps) lies on M6 and M7 from pin to pin. Routed with the other
# nets it came down to M4 and M5 where M6 is full round the clock column,
# since the global router takes clock nets from M4 up and the detailed router
# changes M6 tracks through short jogs outside its guides.
#
# So the trunk is routed first, on its own, in a copy of the top that holds
# only the cells, the supply, the crossing nets' track blockages and the
# trunk nets. M2 to M5 are blocked everywhere but within TOP_TRUNK_PIN_REACH
# um of a trunk pin, so the router has the pin's via stack there and M6 and
# M7 beyond it. eco_route.tcl holds these routes as special wiring while it
# routes the other nets (trunk.tcl). The stage stops if the router leaves a
# marker.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TAC_ROOT)/flow/tac_top/trunk.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set trunk [trunk_nets $block]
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

# OTHER NETS
# The ECO's global routing has left every other net with guides alone, so
# the copy keeps the cells and the supply and drops the other nets.
set others {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [lsearch -exact $trunk $net] >= 0 } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    utl::error FLW 954 "Net [$net getName] is routed already; the trunk would be routed without it."
  }
  lappend others $net
}
foreach net $others {
  odb::dbNet_destroy $net
}
utl::info FLW 954 "[llength $others] other nets removed from the copy."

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
  $net clearGuides
}
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_trunk_congestion.rpt
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set drc $::env(REPORTS_DIR)/5_4_trunk_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 {*}$route_args
set markers -1
if { [file exists $drc] } {
  set report [open $drc]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
if { $markers != 0 } {
  utl::error FLW 956 "The trunk's detailed routing left [expr { $markers < 0 ? "no report" : "$markers markers" }] ($drc)."
}

# The copy is kept for reading the trunk's routes.
write_db $::env(RESULTS_DIR)/5_4_trunk_copy.odb

write_trunk_wires $trunk $::env(RESULTS_DIR)/5_4_trunk_wires.tcl
