set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc microns { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# DATABASE WITH LIBERTY
proc read_design_and_liberty { } {
  uplevel #0 {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(PLATFORM_TCL)

    # The kit's fast and slow views of a few cells differ in their arcs.
    suppress_message STA 1111
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(CHECK_ODB)
  }
}

# PIN EDGES
# Ports are matched against the table as glob patterns, and the last edge
# that matches wins. Returns the number of signal pins checked.
proc check_pin_edges { block pin_edges edge_layers } {
  set die [$block getDieArea]
  set count 0
  foreach term [$block getBTerms] {
    if { [[$term getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$term getName]
    regsub {\[[0-9]+\]$} $name {} port
    set edge ""
    dict for {side patterns} $pin_edges {
      foreach pattern $patterns {
        if { [string match $pattern $port] } {
          set edge $side
        }
      }
    }
    if { $edge == "" } {
      fail "$name has no edge in the pin table"
      continue
    }
    set pins [$term getBPins]
    if { [llength $pins] == 0 } {
      fail "$name has no pin"
      continue
    }
    set layers [dict get $edge_layers $edge]
    set expected [expr { [llength $layers] > 1 ? "one of $layers" : $layers }]
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set on_edge [dict get {
          west  {[$box xMin] == [$die xMin]}
          east  {[$box xMax] == [$die xMax]}
          north {[$box yMax] == [$die yMax]}
          south {[$box yMin] == [$die yMin]}
        } $edge]
        if { ![expr $on_edge] } {
          fail "$name is not on the $edge edge ([microns [$box xMin]], [microns [$box yMin]])"
        }
        if { $layer ni $layers } {
          fail "$name is on $layer, expected $expected"
        }
      }
    }
    incr count
  }
  return $count
}

# PIN LAYERS
# No pin may lie above the given routing level. Supply ports are left out
# unless asked for, since the top brings its supply in above its signals.
proc check_pin_layers { block level { supply 0 } } {
  foreach term [$block getBTerms] {
    if { !$supply && [[$term getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if { [$layer getRoutingLevel] > $level } {
          fail "[$term getName] has a pin on [$layer getName]"
        }
      }
    }
  }
}

# SPECIAL WIRES
# Each special wire of the net that reaches above the routing level gives
# the first such layer.
proc special_wires_above { net level } {
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if { [$layer getRoutingLevel] > $level } {
        lappend layers $layer
        break
      }
    }
  }
  return $layers
}
