set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each SRAM clock pin gets buffers of its own, fed from the net of the free
# clock tree whose arrival brings the pin nearest its target.
# A clock pin loads 25 fF, as much as fifty register clock pins, so it is not
# hung on a leaf directly. The write clock is timed with the registers, so
# that the write data meets the SRAM's setup and 50 ps hold. The read clock
# runs 150 ps ahead of them, which the read data to the accumulate registers
# needs. Nets behind a clock gate are not taken, since the SRAMs run free.
proc free_tree { block } {
  set tree {}
  set nets [list [$block findNet [lindex $::sram_clock_pins 0 2]]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if { [string match sram_clock_* [[$iterm getInst] getName]] } {
        continue
      }
      set cell [get_cells [[$iterm getInst] getName]]
      if { [$iterm isInputSignal] && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
        set output [[[$iterm getInst] getFirstOutput] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $tree
}
set tree [free_tree $block]

proc mean_arrival { pins } {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]]
}
set register_arrival [mean_arrival [all_registers -clock_pins]]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set reach [expr 40 * $dbu]

proc arrival { iterm } {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The tree net within reach whose arrival, plus the buffer stage, comes
# nearest the target.
proc source_net { tree iterm target stage reach } {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $tree {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr abs($x - $pin_x) + abs($y - $pin_y)]
    set error [expr abs([arrival $driver] + $stage - $target) + ($distance > $reach ? 1000 : 0)]
    if { $best == "" || $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# Each pin gets two buffers: a feed beside the driver of its source net, and
# a buffer eight rows above the SRAM strip, which drives the pin. A single
# buffer broke the clock transition limit either at its input, on a long
# stub of the tree, or at the pin, whose load is too heavy for a long wire.
# Placed beside the pin, the buffer landed at the end of a channel row by
# the SRAM's halo, and that corner had the slice's worst drop on VSS.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clearance [expr 8 * $row_height]

proc place_feed { feed } {
  lassign [[[[$feed findITerm A] getNet] getFirstOutput] getAvgXY] found x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
}

# The two stages are first taken as 45 ps, then measured and the source
# chosen again.
set buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set target [expr {$pin_name == "rclk" ? $register_arrival - 150 : $register_arrival}]
  set index [llength $buffers]
  set feed [odb::dbInst_create $block $buffer_master sram_clock_feed_$index]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set link [odb::dbNet_create $block sram_clock_link_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $link setSigType CLOCK
  $net setSigType CLOCK
  [$feed findITerm A] connect [source_net $tree $iterm $target 45.0 $reach]
  [$feed findITerm Y] connect $link
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  place_feed $feed
  lassign [$iterm getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x [expr [[[$iterm getInst] getBBox] yMax] + $clearance]
  $buffer setPlacementStatus PLACED
  lappend buffers [list $feed $iterm $target]
}
detailed_placement
estimate_parasitics -placement

proc choose_sources { buffers tree reach } {
  foreach entry $buffers {
    lassign $entry feed iterm target
    set input [$feed findITerm A]
    set stage [expr [arrival $iterm] - [arrival [[$input getNet] getFirstOutput]]]
    $input disconnect
    $input connect [source_net $tree $iterm $target $stage $reach]
    place_feed $feed
    estimate_parasitics -placement
    utl::info FLW 932 [format "%s/%s from %s, target %.0f ps, %.0f ps." [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$input getNet] getName] $target [arrival $iterm]]
  }
  detailed_placement
  estimate_parasitics -placement
}
choose_sources $buffers $tree $reach

# REGISTERS ON TRUNK NETS
# The global router routes a clock net with a register clock pin on the
# signal layers, so a net that feeds buffers as well ran part of the trunk on
# M2 and M3 (clock_split_net_37 in run clean-1, 46% on M4 and M5). Such
# registers get a buffer of their own at their centre, which also gives them
# the stage that the registers behind the net's buffers have.
proc clock_pin { iterm } {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc centre { inst loads } {
  set x [expr [tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]]
  set y [expr [tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc located { iterms } {
  return [lmap iterm $iterms {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]
}

set sink_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set tree 0
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [drives_clock [$iterm getInst]] } {
      set tree 1
    } elseif { [get_property [clock_pin $iterm] is_register_clock] || [[[$iterm getInst] getMaster] isBlock] } {
      lappend registers $iterm
    }
  }
  if { !$tree || ![llength $registers] } {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master clock_sink_buffer_$sink_buffers]
  set sink_net [odb::dbNet_create $block clock_sink_net_$sink_buffers]
  $sink_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sink_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $sink_net
  }
  centre $buffer [located $registers]
  incr sink_buffers
}
utl::info FLW 934 "$sink_buffers register groups on trunk nets given a buffer of their own."
detailed_placement
estimate_parasitics -placement

# CLOCK NET SPLITTING
# The tree builder hangs a dozen or more leaf buffers on one net, which then
# spans much of a gated branch, and its routed wires missed the clock
# transition limit. A clock net is split when its estimated slew exceeds
# 40 ps, or when it is a leaf net (registers and gates only) that reaches
# more than 16 um (Manhattan) from its buffer or spans more than 20 um (half
# perimeter, buffer included): its buffer is cloned, and each copy drives the
# half of the loads on its side, from their centre. The stage count stays,
# so the tree keeps its balance.
# The distance rules are there because the estimate misses routed leaf nets.
# In run slice-r2 a leaf net of tensor.difference_clk, estimated under 40 ps
# with its buffer 30 um from seven of its eight registers, routed at 4.1 kohm
# and 19.8 fF and gave 118.6 ps at the registers at TT. In run clean-1 two
# registers 28 um apart, each within 16 um of their buffer, took 22.5 um of
# M2 and M3. The rules leave the upper levels alone: applied to them in run
# slice-s3, they split 196 nets, and the tree, balanced on placement
# estimates, came apart by 70 ps between branches at global routing.
# A copy of a buffer hangs on the net above, so the splits fill the nets up
# to the root buffer of each gate and of the port. That buffer is not
# cloned, since the gate or port would then drive two far-apart copies. Its
# net is forked instead, once: two new buffers, each at the centre of half
# of its loads, take them over. Every register below the root gains the
# same stage. In run clean-1, without the fork, clknet_0_accumulate_clk
# carried seven buffers over 81 um and reached 92.2 ps at SS.
# A buffer that is the only load of the net above ends one of the tree
# builder's delay chains, and its net is forked in the same way. Cloned, it
# made the splits climb the chain: in a trial they copied all five of its
# buffers, and the hold repair then fell 15 ps short at the SRAM write data.
proc load_halves { net } {
  set loads [located [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr [llength $loads] / 2]
  return [list [lrange $loads 0 [expr $half - 1]] [lrange $loads $half end]]
}

proc move_loads { loads net } {
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
}

proc clock_net { block name rule } {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  if { $rule != "NULL" } {
    $net setNonDefaultRule $rule
  }
  return $net
}

proc split_clock_net { block net index } {
  set driver [[$net getFirstOutput] getInst]
  lassign [load_halves $net] near far

  set clone [odb::dbInst_create $block [$driver getMaster] clock_split_$index]
  set clone_net [clock_net $block clock_split_net_$index [$net getNonDefaultRule]]
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $clone_net
    }
  }
  move_loads $far $clone_net
  centre $driver $near
  centre $clone $far
}

proc fork_clock_net { block net index } {
  set master [[[$net getFirstOutput] getInst] getMaster]
  foreach side {0 1} loads [load_halves $net] {
    set buffer [odb::dbInst_create $block $master clock_fork_${index}_$side]
    set fork_net [clock_net $block clock_fork_net_${index}_$side [$net getNonDefaultRule]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fork_net
    move_loads $loads $fork_net
    centre $buffer $loads
  }
}

proc buffer_driven { net } {
  if { $net == "NULL" } {
    return 0
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  return [get_property [get_cells [[$driver getInst] getName]] is_buffer]
}

set split_slew 40.0
set split_reach [expr 16 * $dbu]
set split_width [expr 20 * $dbu]
set splits 0
set forks {}
set chain_ends {}
for { set pass 0 } { $pass < 12 } { incr pass } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || ![buffer_driven $net] } {
      continue
    }
    set input "NULL"
    foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input == "NULL" } {
      continue
    }
    set siblings [llength [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    set chain_end [expr {[buffer_driven $input] && $siblings == 1}]
    set root [expr {![buffer_driven $input] || $chain_end}]
    if { $root && [dict exists $forks [$net getName]] } {
      continue
    }
    set worst 0.0
    set count 0
    set span 0
    set leaf 1
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set worst [expr max($worst, [get_property [clock_pin $iterm] slew_max])]
        lassign [$iterm getAvgXY] found x y
        set span [expr max($span, abs($x - $driver_x) + abs($y - $driver_y))]
        lappend xs $x
        lappend ys $y
        if { [get_property [get_cells [[$iterm getInst] getName]] is_buffer] } {
          set leaf 0
        }
        incr count
      }
    }
    set width [expr [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]]
    set long [expr { $leaf && ($span > $split_reach || $width > $split_width) }]
    if { ($worst > $split_slew || $long) && $count > ($root ? 2 : 1) } {
      lappend nets [list $net $root $chain_end]
    }
  }
  if { [llength $nets] == 0 } {
    break
  }
  foreach entry $nets {
    lassign $entry net root chain_end
    if { $root } {
      if { $chain_end } {
        lappend chain_ends [[[$net getFirstOutput] getInst] getName]
      }
      fork_clock_net $block $net [dict size $forks]
      dict set forks [$net getName] 1
    } else {
      split_clock_net $block $net $splits
      incr splits
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 933 "$splits clock nets split and [dict size $forks] root nets forked in $pass passes."

# CHAIN ENDS
# A fork at the end of a delay chain adds a stage below it that no other
# branch has. In run clean-2 the free registers' tree (104 registers, all of
# them port registers, behind clock_fork_15_*) arrived 50 ps after the mean
# of all registers at SS, and the slice's port skew failed (60.3 ps, 87 of
# 312); the placement estimates put it 48.5 ps after the mean. Buffers of
# the chain above the fork are taken out, one at a time, while the registers
# below the fork arrive more than half a buffer's delay after the mean of all
# registers on the estimates. A first version took them out while the branch
# arrived after the mean at all, and left it 21.3 ps early.
proc registers_below { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [drives_clock $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { ![[$inst getMaster] isBlock] && [get_property [clock_pin $iterm] is_register_clock] } {
        lappend pins [clock_pin $iterm]
      }
    }
  }
  return $pins
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

set trimmed 0
foreach name $chain_ends {
  set end [$block findInst $name]
  while { 1 } {
    set below [registers_below [[$end getFirstOutput] getNet]]
    set gap [expr [mean_arrival $below] - [mean_arrival [all_registers -clock_pins]]]
    set above [[input_iterm $end] getNet]
    set chain [$above getFirstOutput]
    if { $gap <= 0 || $chain == "NULL" } {
      break
    }
    set chain [$chain getInst]
    set loads [llength [lmap iterm [$above getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if { $loads != 1 || ![get_property [get_cells [$chain getName]] is_buffer] } {
      break
    }
    set stage [expr [arrival [$chain getFirstOutput]] - [arrival [input_iterm $chain]]]
    if { $gap <= $stage / 2 } {
      break
    }
    set input [[input_iterm $chain] getNet]
    [input_iterm $end] disconnect
    [input_iterm $end] connect $input
    utl::info FLW 936 [format "%s: %d registers %.1f ps after the mean, %s (%.1f ps) taken out." $name \
      [llength $below] $gap [$chain getName] $stage]
    odb::dbInst_destroy $chain
    odb::dbNet_destroy $above
    incr trimmed
    estimate_parasitics -placement
  }
  utl::info FLW 937 [format "%s: %d registers below, %.1f ps from the mean." $name [llength $below] $gap]
}

# The SRAM clock feeds are chosen again on the finished tree, against the
# registers' new mean, from the tree's own nets: a feed taken from another
# SRAM's clock net, in a first version, put a read clock 179 ps late.
set register_arrival [mean_arrival [all_registers -clock_pins]]
set buffers [lmap entry $buffers {
  lassign $entry feed iterm target
  list $feed $iterm [expr {[[$iterm getMTerm] getName] == "rclk" ? $register_arrival - 150 : $register_arrival}]
}]
choose_sources $buffers [free_tree $block] $reach

# TRUNK WIRES
# The tree builder gives its non-default rule (double spacing) to the upper
# levels only. Globally routed on this stage's tree, every trunk net with
# the rule stayed on M4 and M5, and four without it ran partly on M2 and M3
# (sram_clock_link_0, 39 um of its 76). Every net that feeds a buffer or
# clock gate therefore takes the tree builder's rule.
set trunk_rule [lindex [$block getNonDefaultRules] 0]
if { $trunk_rule == "" } {
  error "The tree builder left no non-default rule for the trunk."
}
set ruled 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getNonDefaultRule] != "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [drives_clock [$iterm getInst]] } {
      $net setNonDefaultRule $trunk_rule
      incr ruled
      break
    }
  }
}
utl::info FLW 935 "$ruled trunk nets given the rule [$trunk_rule getName]."

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree stands. The SDC is therefore read again here,
# and timing is repaired after it rather than inside the tree step.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
