# CROSSING NETS
# A net that must cross a slice has no repeater for the slice's width
# (142.56 um), and on M6 its slew comes mostly from the neighbours on the
# next tracks: in run clean-6, net3132 (150 um on M6) had 17.4 fF of its
# 28.0 fF to the one net beside it and read 120 ps at SS with any driver.
# Such nets get a rule that keeps the next M6 track on either side free.
set block [ord::get_db_block]
set slice_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend slice_boxes [$inst getBBox]
  }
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

set rule [$block findNonDefaultRule crossing]
if { $rule eq "NULL" } {
  create_ndr -name crossing -spacing "M6:$::env(TOP_CROSSING_SPACING)"
}
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    continue
  }
  if { [crosses_slice $net $slice_boxes] } {
    assign_ndr -ndr crossing -net [$net getName]
    incr crossing
  }
}
utl::info FLW 995 "$crossing nets cross a slice and keep the M6 tracks beside them free."
