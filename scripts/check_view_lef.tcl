proc stop {message} {
  puts "view_lef: FAIL, $message"
  exit 1
}

foreach name {VIEW_ODB VIEW_LEF} {
  if { ![file exists $::env($name)] || [file size $::env($name)] == 0 } {
    stop "$::env($name) is missing or empty"
  }
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  stop "$::env(VIEW_LEF) has no macro $design"
}

# PINS
# The abstract has one pin for each port of the database, supplies included.
set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
set supplies [llength [lsearch -all -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
puts "$design: [llength $pins] pins in the abstract, [llength $ports] ports in the database ($supplies supplies)"
set missing {}
foreach port $ports {
  if { [lsearch -sorted -exact $pins $port] < 0 } {
    lappend missing $port
  }
}
set extra {}
foreach pin $pins {
  if { [lsearch -sorted -exact $ports $pin] < 0 } {
    lappend extra $pin
  }
}
if { [llength $missing] } {
  stop "[llength $missing] ports without a pin, first [lindex $missing 0]"
}
if { [llength $extra] } {
  stop "[llength $extra] pins without a port, first [lindex $extra 0]"
}

# PIN SHAPES
# Each signal pin of the abstract has exactly the layers and boxes of its
# port in the database, and the abstract is the size of the die.
set die [$block getDieArea]
set die_size [list [expr {[$die dx]}] [expr {[$die dy]}]]
set lef_size [list [$master getWidth] [$master getHeight]]
puts "$design: die [join $die_size { x }], abstract [join $lef_size { x }] (DBU)"
if { $die_size ne $lef_size } {
  stop "the abstract is [join $lef_size { x }] DBU and the die [join $die_size { x }]"
}
set moved {}
set signals 0
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } continue
  incr signals
  set placed {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend placed [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  set drawn {}
  foreach pin [[$master findMTerm [$term getName]] getMPins] {
    foreach box [$pin getGeometry] {
      lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [lsort $placed] ne [lsort $drawn] } {
    lappend moved "[$term getName] (database [lsort $placed], abstract [lsort $drawn])"
  }
}
puts "$design: $signals signal pins compared with their ports, [llength $moved] differ in layer or shape"
if { [llength $moved] } {
  stop "[llength $moved] pins differ from their ports, first [lindex $moved 0]"
}

# MACRO OBSTRUCTIONS
# On every layer that a placed macro obstructs, its whole footprint must lie
# inside one obstruction of the abstract.
set covers {}
foreach box [$master getObstructions] {
  if { [$box getTechLayer] ne "NULL" } {
    dict lappend covers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set checked 0
set uncovered {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set footprint [$inst getBBox]
  set layers {}
  foreach box [[$inst getMaster] getObstructions] {
    if { [$box getTechLayer] ne "NULL" } {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] {
    incr checked
    set inside 0
    foreach cover [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}] {
      lassign $cover x0 y0 x1 y1
      if { $x0 <= [$footprint xMin] && $y0 <= [$footprint yMin] && $x1 >= [$footprint xMax] && $y1 >= [$footprint yMax] } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      lappend uncovered "[$inst getName] on $layer"
    }
  }
}
puts "$design: $checked macro layers checked, [llength $uncovered] not covered by the abstract's obstructions"
if { $checked == 0 } {
  stop "no placed macro with obstructions"
}
if { [llength $uncovered] } {
  stop "macro not covered, first [lindex $uncovered 0]"
}
puts "view_lef: pass"
