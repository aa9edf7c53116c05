source $::env(TAC_ROOT)/scripts/floorplan_checks.tcl

# DATABASE
read_design_and_liberty
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The flow's own SDC is read again, because the copies that the stages write
# have already dropped whatever matched nothing. Every timing warning while
# it is read counts as an error.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $messages]
if { $warnings > 0 } {
  fail "$warnings warnings while reading $::env(SDC_FILE)"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
puts -nonewline $messages
if { [string trim $messages] != "" } {
  fail "check_setup reports unconstrained or unclocked timing"
}
puts "constraints: $warnings SDC warnings, check_setup [expr {[string trim $messages] == "" ? "clean" : "not clean"}]"

# MACROS
# Inside the core, on the manufacturing grid and on the site and row grid,
# in an orientation the LEF allows, and clear of each other.
set grid [expr round([[ord::get_db_tech] getManufacturingGrid])]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { [$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    fail "$name is not placed"
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "$name is off the manufacturing grid"
  }
  if { ([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row_height } {
    fail "$name is off the site and row grid"
  }
  set master [$macro getMaster]
  set allowed [dict get [dict create \
    R0 1 \
    MX [$master getSymmetryX] \
    MY [$master getSymmetryY] \
    R180 [expr {[$master getSymmetryX] && [$master getSymmetryY]}] \
    R90 [$master getSymmetryR90] MXR90 [$master getSymmetryR90] \
    MYR90 [$master getSymmetryR90] R270 [$master getSymmetryR90]] [$macro getOrient]]
  if { !$allowed } {
    fail "$name has orientation [$macro getOrient], which its LEF does not allow"
  }
  foreach other $macros {
    set them [$other getBBox]
    if { $other != $macro && [$box xMin] < [$them xMax] && [$box xMax] > [$them xMin] &&
         [$box yMin] < [$them yMax] && [$box yMax] > [$them yMin] } {
      fail "$name overlaps [$other getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

# SUPPLIES
# Cells added since the grid was built get their supplies from the stored
# global connection rules, as in the final stage. After that every supply
# pin must be on a net of its kind, and each supply net needs block pins and
# a connected grid.
proc open_supply_pins { block } {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type in {POWER GROUND} && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $type) } {
        incr count
      }
    }
  }
  return $count
}
set before [open_supply_pins $block]
global_connect
set open_pins [open_supply_pins $block]
if { $open_pins > 0 } {
  fail "$open_pins supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [llength [$net getBTerms]] == 0 } {
    fail "[$net getName] has no block pin"
  }
  if { [catch {check_power_grid -net [$net getName] -floorplanning} message] } {
    fail "[$net getName] grid: $message"
  }
}
puts "supplies: global_connect joined [expr $before - $open_pins] pins, $open_pins left open"

if { $failures > 0 } {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: pass"
