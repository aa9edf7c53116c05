# TRUNK ROUTING (ECO on the routed top, second of two sessions)
# The trunk nets' wires in the routed top are replaced by those that
# trunk_route.tcl laid in its copy, step by step as its wire list gives them.
# Every other wire stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_swap.odb 5_5_eco_swap.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set file $::env(RESULTS_DIR)/5_6_trunk_wires.tcl
set in [open $file]
set lines [lmap line [split [read $in] \n] {expr { [regexp {^\s*(#|$)} $line] ? [continue] : $line }}]
close $in
if { ![llength $lines] } {
  utl::error FLW 968 "No trunk wires in $file."
}

set encoder [odb::dbWireEncoder]
set segments 0
foreach line $lines {
  lassign $line name steps
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 968 "Trunk net $name of $file is not in the routed top."
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  # The copy's junction numbers, as this encoder numbers the same points.
  set junctions {}
  foreach step $steps {
    set args [lassign $step kind]
    switch $kind {
      path {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $args id layer type
        $encoder newPath [dict get $junctions $id] $type
      }
      short {
        lassign $args id layer type
        $encoder newPathShort [dict get $junctions $id] [$tech findLayer $layer] $type
      }
      point {
        lassign $args id x y
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $args id via_name
        set via [$block findVia $via_name]
        if { $via eq "NULL" } {
          utl::error FLW 969 "Trunk net $name: via $via_name is not in the routed top."
        }
        dict set junctions $id [$encoder addVia $via]
      }
      tech_via {
        lassign $args id via_name
        set via [$tech findVia $via_name]
        if { $via eq "NULL" } {
          utl::error FLW 969 "Trunk net $name: via $via_name is not in the technology."
        }
        dict set junctions $id [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}$args
      }
      default {
        utl::error FLW 969 "Trunk net $name: step '$kind' of $file is not known."
      }
    }
  }
  $encoder end
  incr segments [llength [lsearch -all -index 0 $steps path]]
}
utl::info FLW 959 "[llength $lines] trunk nets wired again from $file, $segments paths."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
