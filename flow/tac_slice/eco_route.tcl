# Procedures of the ECO stages that route some nets of a routed block
# again (eco_clean.tcl, eco_slew.tcl).

# A marker report holds three lines a marker. A line of any other form, or
# a marker without its box, stops the stage.
proc read_markers { file } {
  set markers {}
  set input [open $file]
  set type ""
  set srcs ""
  while { [gets $input line] >= 0 } {
    if { [string trim $line] eq "" } {
      continue
    } elseif { [regexp {^violation type: (.+)$} $line -> type] } {
      set srcs ""
    } elseif { [regexp {^\s+srcs: (.*)$} $line -> srcs] } {
    } elseif { [regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                  $line -> x0 y0 x1 y1 layer] } {
      if { $type eq "" } {
        error "Marker without a type in $file: $line"
      }
      lappend markers [list $type [split [string trim $srcs] " "] $x0 $y0 $x1 $y1 $layer]
      set type ""
    } else {
      error "Unparsed line in $file: $line"
    }
  }
  close $input
  if { $type ne "" } {
    error "Marker without a box at the end of $file."
  }
  return $markers
}

# The nets with a wire or a via on LAYER that comes within HALO (dbu) of
# the box.
proc nets_near { block layer x0 y0 x1 y1 halo } {
  set x0 [expr {$x0 - $halo}]
  set y0 [expr {$y0 - $halo}]
  set x1 [expr {$x1 + $halo}]
  set y1 [expr {$y1 + $halo}]
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
      continue
    }
    $paths begin [$net getWire]
    set near 0
    while { !$near && [$paths getNextPath $path] } {
      while { !$near && [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        set layers [list [[$path_shape cget -layer] getName]]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          if { $via ne "NULL" } {
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
          }
        }
        if { $layer in $layers && [$shape xMin] <= $x1 && [$shape xMax] >= $x0 &&
             [$shape yMin] <= $y1 && [$shape yMax] >= $y0 } {
          set near 1
        }
      }
    }
    if { $near } {
      lappend found [$net getName]
    }
  }
  return $found
}

# The detailed router's settings of the flow.
proc eco_route_args {} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  return $route_args
}

# Routes the named nets again, and no other: their wires go, every other
# net gives up its guides for the detailed route and gets them back after
# it, so that the router keeps those wires as they are. Returns the
# router's markers, which it writes to REPORT.
proc route_nets { block names report } {
  set keep {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "Net $name is not in the block."
    }
    if { ![llength [$net getGuides]] } {
      error "Net $name has no guides to route it again."
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set keep $name 1
  }
  set saved {}
  foreach net [$block getNets] {
    if { ![dict exists $keep [$net getName]] && [llength [$net getGuides]] } {
      dict set saved [$net getName] [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
      }]
      $net clearGuides
    }
  }
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 {*}[eco_route_args]
  dict for {name guides} $saved {
    set net [$block findNet $name]
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested term jumper
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      set made [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $made setIsConnectedToTerm $term
      $made setIsJumper $jumper
    }
  }
  return [read_markers $report]
}

# Each marker of REPORT is routed again in rounds: the marker's nets, and
# every net with a wire or a via on the marker's layer within the round's
# halo of it (ECO_CLEANUP_HALOS, um, one a round). NAME names the rounds'
# reports. Returns the markers left.
proc clean_markers { block report name } {
  set dbu [$block getDbUnitsPerMicron]
  set markers [read_markers $report]
  utl::info FLW 970 "[file tail $report]: [llength $markers] markers."
  set round 0
  foreach halo_um $::env(ECO_CLEANUP_HALOS) {
    if { ![llength $markers] } {
      break
    }
    incr round
    set halo [expr {round($halo_um * $dbu)}]
    set nets {}
    foreach marker $markers {
      lassign $marker type srcs x0 y0 x1 y1 layer
      utl::info FLW 971 "Round $round: $type on $layer at ($x0, $y0) - ($x1, $y1): [join $srcs { }]"
      foreach src $srcs {
        if { [string match net:* $src] } {
          lappend nets [string range $src 4 end]
        }
      }
      lappend nets {*}[nets_near $block $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                         [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $halo]
    }
    set signal {}
    foreach net_name [lsort -unique $nets] {
      set net [$block findNet $net_name]
      if { $net eq "NULL" } {
        error "Marker net $net_name is not in the block."
      }
      if { [$net getSigType] in {SIGNAL CLOCK} } {
        lappend signal $net_name
      }
    }
    if { ![llength $signal] } {
      utl::warn FLW 972 "Round $round: no signal net in the markers; they stay."
      break
    }
    utl::info FLW 973 "Round $round: [llength $signal] nets routed again within $halo_um um."
    set report $::env(REPORTS_DIR)/${name}_clean_${round}_drc.rpt
    set markers [route_nets $block $signal $report]
    utl::info FLW 974 "Round $round: [llength $markers] markers left."
  }
  return $markers
}

# Fill, supply connections and the database with its constraints, then the
# extraction in the same session: it drops the router's patches, so it
# follows the database and only its parasitics are kept.
proc eco_finish { target } {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if { ![design_is_routed] } {
    error "The ECO left nets unrouted."
  }
  orfs_write_db $::env(RESULTS_DIR)/$target.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$target.sdc
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$target.spef
}
