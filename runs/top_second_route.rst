Top, second route (run top-r2)
==============================

Why the first routed top missed by 462 ps
-----------------------------------------

The worst setup path of run top-r1 ran from a west-column pass-through
register to its east-column stage through 25 repeaters. Three of its wires
were 146 to 154 um long and took 157, 257 and 433 ps::

     1   45.4193    0.0159    0.0215    0.6487 v pass_through/wire15743/Y (BUFx6f_ASAP7_75t_SL)
     1    1.2786    0.0279    0.2568    0.9054 v pass_through/wire15742/Y (BUFx6f_ASAP7_75t_L)
     1   69.2359    0.0179    0.0317    1.0424 v pass_through/wire14857/Y (BUFx12f_ASAP7_75t_R)
     1    1.2351    0.0554    0.4332    1.4756 v pass_through/wire14856/Y (BUFx6f_ASAP7_75t_SL)
                                                       -0.4619   slack (VIOLATED)

Read from the routed database, the wire of ``wire14857`` (172.4 to 318.3 um
across, 77 um up) had 161.6 um of M2 and 150.7 um of M3 and none on M6. Its
route guide went down channel 1 to the die's south margin, east under slice
4 on M2, and back up channel 2. Over the whole top, 1,358 of the 2,296 nets
that span more than 100 um ran mostly below M6, and a cut across slice 4
found 2 to 7 wires on M6 in each 5 um of its height, where 78 tracks lie.

A global route of the same placement without the repair passes showed why.
Every gcell edge that overflowed (8,738 of them, overflow 9,805 on M6,
24,392 on M2 and 25,761 on M4 before the extra passes) lay over a slice, at
the height of the slices' west pins (36 to 76 um and 166 to 206 um), where
the operand bus and most of the pass-through bus came in one band. Over a
slice the router counted 4 tracks of M6 to a 0.57 um gcell, less than half
of the 8.9 that the pitch gives, and the flow's 0.25 adjustment left 3. The
extra passes then took the buses round the slices through the margins and
the spine.

Changes
-------

- The pass-through pins are kept out of the operand band: bits 511 to 382
  and 381 to 256 above and below it in the north row, 255 to 130 and 129 to
  0 in the south row, with ``pt_in`` and ``pt_out`` of a bit at one height
  (``flow/tac_top/pins.tcl``).
- M6 gets no adjustment in global routing (``flow/tac_top/fastroute.tcl``,
  read at the floorplan, since the database keeps the routing layers from
  there).
- The repair after global routing runs again.
- The slice's abstract left a 0.139 um strip along its south edge without
  obstruction, where top wires met the slice's layout in run top-r1 (the
  four LVS shorts, at 6.33 to 6.53 um in slice 4 and 236.37 to 236.48 um in
  the mirrored slice 2). Every obstruction of a block's abstract now covers
  its outline (``flow/common/block_views.tcl``).

The same placement with the bands and the M6 setting, routed globally
without extra passes:

.. list-table::
   :header-rows: 1

   * - global route, no extra passes
     - overflow M2
     - M4
     - M6
   * - top-r1 placement, stock settings
     - 24,392
     - 25,761
     - 9,805
   * - M6 without adjustment
     - 5,019
     - 7,760
     - 5,759
   * - and the pass-through bands (top-r2 placement)
     - 3,529
     - 6,788
     - 2,283

The rest lies over column 0 in the operand band, where the operands of the
slices in columns 1 and 2 pass.

Repair after global routing (run top-r2)
----------------------------------------

With the bands and the M6 setting, global routing ended without overflow
after its extra passes in 3 min 38 s (run top-r1: 25 min), with 461,437
gcell edges of demand on M6 against 292,246 in top-r1. The design repair
that follows then found 2,666 nets over the slew limit on the global
routes and mended them with 5,039 buffers, at about a thousand nets a
minute (84 min in all). The timing repair after it started from
-391.8 ps on 502 endpoints (``slice[3].slice_unit/acc_valid``,
``scan_out[12]`` and the pass-through's east stage) and stopped after 110
moves::

    [ERROR GRT-0183] Net clknet_0_configuration\/table_entry\[14\].entry_clk: heap underflow during 3D maze routing.

The repair after global routing is skipped again (as in top-r1), and run
top-r2b routes the same placement and tree without it.

The global-route estimate itself is pessimistic on these wires. On the
top-r2 global routes one 146 um hop of the pass-through (``net15548``,
straight on M6 in its guide) reads 53.4 fF and 235 ps of wire delay, twice
the capacitance that the layer's figure gives for its length (0.176 fF/um).
The extraction of run top-r1 gives, for a pass-through net with 119.9 um
of M6 and 90 um of M3 to M5 (``net13969``), 45.3 fF and 3.77 kOhm, within
18% and 1% of the layer figures (38.5 fF, 3.73 kOhm).

Runs of repeaters at the channels
---------------------------------

Moving repeaters off the slices leaves runs of five to seven BUFx6f in each
channel on the pass-through, each driving only the next. A trial on the
top-r2 placement cut each run to its first repeater and sized that up to
BUFx16f (7,531 repeaters removed, 2,492 sized up). With placement
parasitics the pass-through's worst slack went from +219.6 to +236.0 ps,
the operand paths into the slices from +538.7 to +530.9 ps, and the
estimate then found 1,137 slew violations instead of 9. It was not kept.
The pass-through loses most of its time later, between the placement
estimate (+219.6 ps with ideal clocks) and the global routes (-391.8 ps
after design repair, run top-r2).

IR drop on the new placement
----------------------------

Sign-off's IR drop puts each slice's whole current on one node of the top
grid, so the project's ``make ir-top`` spreads it over the slice's 234
supply vias (``scripts/ir_spread.tcl``). On run top-r1 it read 3.12% on VDD
(channel cells) and 6.45% on VSS (a clock buffer on the spine's first row,
whose rail at 109.08 um reaches no M5 strap, since the straps start at
109.45 um). On the top-r2 placement and tree, with run top-r1's instance
power (the 6,191 instances that top-r1 did not have took their cell's mean
power), the unchanged grid read 1.22% on VDD and 0.83% on VSS. Two grid
changes were tried on the same placement: a macro halo of 0.54 um for the
top grid (to reach the spine's first rail) raised the channel's drop to
3.75% and 3.81%; M5 straps at 2.7 um gave 1.59% on VDD. Neither was kept.

Detailed routing (run top-r2b)
------------------------------

Run top-r2b routes the top-r2 placement and tree with the repair after
global routing skipped (``make top-final`` with the committed settings; the
global route is the same as top-r2's). Its detailed routing converges more
slowly than top-r1's, whose buses ran round the slices:

.. list-table::
   :header-rows: 1

   * - violations after iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - top-r1
     - 15,835
     - 3,436
     - 2,609
     - 241
     - 76
     - 20
   * - top-r2b
     - 19,853
     - 6,440
     - 5,568
     - 1,449
     - 702
     - 493

Each of its iterations took 15 to 45 minutes on eight threads. It had not
finished when this record was written (3 h 5 min into detailed routing,
sixth iteration), so top-r2b has no sign-off yet, and the sign-off figures of
the top are still those of run top-r1.
