# CROSSING NETS
# A net that must cross a slice has no repeater for the slice's width
# (142.56 um), and on M6 its slew comes mostly from the neighbours on the
# next tracks: in run clean-6, net3132 (150 um on M6) had 17.4 fF of its
# 28.0 fF to the one net beside it and read 120 ps at SS with any driver.
#
# The global router sees these nets with a rule that takes the next M6
# track on either side as well, which also keeps them off M2 and M4 in the
# spine. The detailed router took more than eight minutes for the first
# tenth of its first pass with the rule (run clean-7's first attempt, one
# and a half in run clean-6), so the rule comes off after global routing,
# and every other M6 track over the slices is blocked for detailed routing
# instead.
proc slice_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

proc crosses_slice {net boxes} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  foreach box $boxes {
    if { $x_min < [$box xMin] && $x_max > [$box xMax] &&
         $y_max > [$box yMin] && $y_min < [$box yMax] } {
      return 1
    }
  }
  return 0
}

proc crossing_nets {} {
  set boxes [slice_boxes]
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
      continue
    }
    if { [crosses_slice $net $boxes] } {
      lappend names [$net getName]
    }
  }
  return $names
}

proc assign_crossing_rule {} {
  set block [ord::get_db_block]
  if { [$block findNonDefaultRule crossing] eq "NULL" } {
    create_ndr -name crossing -spacing "M6:$::env(TOP_CROSSING_SPACING)"
  }
  set names [crossing_nets]
  foreach name $names {
    assign_ndr -ndr crossing -net $name
  }
  utl::info FLW 995 "[llength $names] nets cross a slice and take three M6 tracks in global routing."
}

proc clear_crossing_rule {} {
  set rule [[ord::get_db_block] findNonDefaultRule crossing]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] eq $rule } {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  utl::info FLW 996 "Crossing rule cleared on $count nets."
}

# Odd M6 tracks over each slice, except near the grid's straps
proc block_alternate_tracks {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count pitch
  set half [expr {[$m6 getWidth] / 2}]
  set clearance [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set straps {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] eq $m6 } {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set blocked 0
  foreach box [slice_boxes] {
    for {set track 1} {$track < $count} {incr track 2} {
      set y [expr {$origin + $track * $pitch}]
      if { $y - $half < [$box yMin] || $y + $half > [$box yMax] } {
        continue
      }
      set free 1
      foreach strap $straps {
        lassign $strap low high
        if { $y > $low - $clearance && $y < $high + $clearance } {
          set free 0
          break
        }
      }
      if { $free } {
        odb::dbObstruction_create $block $m6 [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]
        incr blocked
      }
    }
  }
  utl::info FLW 997 "$blocked M6 tracks blocked over the slices for detailed routing."
}

proc remove_track_blockages {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] eq $m6 } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  utl::info FLW 998 "$removed M6 track blockages removed."
}
