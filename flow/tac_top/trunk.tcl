# The clock trunk's nets (TOP_TRUNK_NETS) and their wire lists, for
# trunk_route.tcl and eco_route.tcl. A wire list has a line for each net: its
# name and its wire's steps as the decoder gives them.

proc trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    foreach pattern $::env(TOP_TRUNK_NETS) {
      if { [string match $pattern [$net getName]] } {
        lappend nets $net
        break
      }
    }
  }
  if { ![llength $nets] } {
    utl::error FLW 951 "No nets match TOP_TRUNK_NETS ($::env(TOP_TRUNK_NETS))."
  }
  return $nets
}

# The four offsets of a patch. The decoder's rectangle has no Tcl form, so
# they are read from the wire's data at the step and the three operands
# (opcode 11) after it.
proc trunk_patch {wire id} {
  set offsets [list [$wire getData $id]]
  foreach index [list [expr { $id + 1 }] [expr { $id + 2 }] [expr { $id + 3 }]] {
    if { [$wire getOpcode $index] != 11 } {
      utl::error FLW 958 "Net [[$wire getNet] getName]: the patch at wire step $id has no four offsets."
    }
    lappend offsets [$wire getData $index]
  }
  return $offsets
}

# WRITING
proc write_trunk_wires {nets file} {
  set out [open $file w]
  puts $out "# Trunk wires routed by flow/tac_top/trunk_route.tcl."
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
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
          lappend steps [list via $id [[$decoder getVia] getName]]
        } $odb::dbWireDecoder_TECH_VIA {
          lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
        } $odb::dbWireDecoder_RECT {
          lappend steps [list rect {*}[trunk_patch $wire $id]]
        } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM - $odb::dbWireDecoder_RULE {
        } default {
          utl::error FLW 958 "Trunk net [$net getName]: wire step $op is not written by this stage."
        }
    }
    puts $out [list [$net getName] $steps]
  }
  close $out
}

# READING
proc read_trunk_wires {file} {
  set in [open $file]
  set lines [lmap line [split [read $in] \n] {expr { [regexp {^\s*(#|$)} $line] ? [continue] : $line }}]
  close $in
  if { ![llength $lines] } {
    utl::error FLW 968 "No trunk wires in $file."
  }
  return $lines
}

# The net's wire laid anew from its steps.
proc encode_trunk_wire {net steps} {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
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
      via - tech_via {
        # A via of the block (the router's own) or of the technology.
        lassign $args id via_name
        lassign [expr { $kind eq "via" ? [list $block addVia block] : [list $tech addTechVia technology] }] \
          owner add where
        set via [$owner findVia $via_name]
        if { $via eq "NULL" } {
          utl::error FLW 969 "Trunk net [$net getName]: via $via_name is not in the $where."
        }
        dict set junctions $id [$encoder $add $via]
      }
      rect {
        $encoder addRect {*}$args
      }
      default {
        utl::error FLW 969 "Trunk net [$net getName]: wire step '$kind' is not known."
      }
    }
  }
  $encoder end
  return $wire
}

# HOLDING
# While the other nets are routed in detail, each trunk net is a special net
# whose wires are special boxes of the same shapes, which the router keeps
# clear of and leaves alone. Releasing it lays the wire anew.
#
# The router does not hold its corner rule against special wiring, so every
# metal shape of the trunk on M2 and above also stands as a box grown by
# TOP_TRUNK_HALO on each side. On M6 and M7 a box that wide takes the wide
# metal spacing (72 nm), so the next track on either side of a trunk wire
# stays empty. Shapes over a slice keep their size, since a grown box there
# would take the access of the slice's other pins.
proc hold_box {swire layer x0 y0 x1 y1} {
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
  if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 } {
    return 0
  }
  foreach box $::trunk_slices {
    if { $x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1 } {
      return 0
    }
  }
  set halo $::trunk_halo
  odb::dbSBox_create $swire $layer [expr { $x0 - $halo }] [expr { $y0 - $halo }] \
    [expr { $x1 + $halo }] [expr { $y1 + $halo }] NONE
  return 1
}

proc hold_trunk {block file} {
  set ::trunk_halo [expr { round($::env(TOP_TRUNK_HALO) * [$block getDbUnitsPerMicron]) }]
  set ::trunk_slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend ::trunk_slices [$inst getBBox]
    }
  }
  set held 0
  set grown 0
  foreach line [read_trunk_wires $file] {
    lassign $line name steps
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 968 "Trunk net $name of $file is not in the design."
    }
    $net clearGuides
    set wire [encode_trunk_wire $net $steps]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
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
          odb::dbSBox_create $swire $via $x $y NONE
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
              incr grown [hold_box $swire $layer [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
            }
          }
        } else {
          incr grown [hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    # The path iterator passes over the router's patches.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
        set layer [$decoder getLayer]
      } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
        lassign [$decoder getPoint] x y
      } elseif { $op == $odb::dbWireDecoder_RECT } {
        lassign [trunk_patch $wire [$decoder getJunctionId]] x0 y0 x1 y1
        incr grown [hold_box $swire $layer [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  utl::info FLW 959 "$held trunk nets held as special nets from $file, $grown shapes grown by $::env(TOP_TRUNK_HALO) um."
}

proc release_trunk {block file} {
  set released 0
  foreach line [read_trunk_wires $file] {
    lassign $line name steps
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    encode_trunk_wire $net $steps
    incr released
  }
  utl::info FLW 959 "$released trunk nets wired again from $file."
}
