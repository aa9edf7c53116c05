Slice: nets across the SRAM strip's walls (trials slice-h1 to slice-h6)
=====================================================================

Runs clean-4 and clean-5 end the slice SIGNOFF OPEN on its slews alone:
69 pins over 80 ps at SS, worst 163.8 ps. ``slice_eco_layers.rst`` found
where they are: nets with pins on both sides of an SRAM pair, which the
router takes round the pair's north end (a half-perimeter of 25 um, 102 um
of wire, on M2 and M3). The strip holds three pairs; in each pair the west
SRAM is mirrored so that both pin edges face the 30 um channel between
them, and neighbouring pairs stand back to back. Two walls of two SRAMs
(x 39.5 to 56.2 um and 86.2 to 103.0 um, y 2 to 36 um) stand between the
three channels. The SRAMs obstruct M1 to M4 and the slice routes up to M5,
which runs north-south, so no layer crosses a wall from west to east.

All trials start from run clean-5's databases (commit 2895043's build, the
slice of commit 878fefb) and run the flow of this record's commit with one
change each. Slew counts are pins over 80 ps at SS on sign-off's func
constraints, read by the project's own timing session (not by sign-off)
unless the row says otherwise.

How many nets cross
-------------------

On run clean-5's placed slice (``3_place.odb``) 518 signal nets have pins
in two or three channels. Counted from the SRAM pins outwards (through nets
of at most 40 pins), 248 of them touch a cell that is wired to an SRAM pin
itself, and 1,540 cells in the first channel lie more than four nets from
any SRAM: the placer uses the channels as room for any logic. On run
clean-5's clock-tree database, 521 nets cross a wall; for 300 of them the
two ends lie more than 48 um deep in sum.

Trials slice-h1 to slice-h4: fences over the channels
-----------------------------------------------------

An exclusive region over each channel (``odb::dbRegion_create``, type
EXCLUSIVE, with a group of the cells of that pair) during global placement
keeps other logic out. The fences were built in the floorplan stage from
the SRAM pins outwards (a script ``strip_fences.tcl`` in the trials' tree,
not kept) and, but for slice-h4, taken away after global placement.

.. list-table::
   :header-rows: 1

   * - trial
     - cells fenced (channel area 1,041.6 um2)
     - placement half-perimeter (um)
     - what followed
   * - run clean-5
     - none
     - 156,665 legalized
     - clock tree: setup -81.1 ps before repair, +8.2 after (159 buffers); global route 278,140 um, 26.6% of tracks
   * - slice-h1
     - within 3 nets of one pair only: 79 to 88 um2 a channel
     - 221,886
     - 16 crossing nets after global placement (518); clock tree -138.0 ps before repair, +8.1 after (315 buffers); global route 327,502 um, 32.2% (M4 34.2% against 21.2%); the repair after global routing stopped in the router (GRT-0183, heap underflow in 3D maze routing, on a two-pin net across a wall at y 25 um)
   * - slice-h2
     - within 6 nets, nearest pair, up to 40% of the channel: 417, 152 and 175 um2
     - 279,578
     - stopped at the clock tree
   * - slice-h3
     - within 3 nets, nearest pair, the fence over the channel's lower 55% only
     - 220,262
     - clock tree -320.2 ps before repair; global route 358,018 um, 35.7%; stopped
   * - slice-h4
     - within 3 nets of one pair only, buffers counted as no net, fences kept through the whole flow
     - 289,639
     - clock tree -389.2 ps before repair; stopped

Without the repair after it, slice-h1's global route read 394 pins over
80 ps on 168 nets and a worst setup slack of -42.0 ps, against 884 pins on
312 nets and -181.2 ps for run clean-5's clock-tree database routed the
same way: the crossings cost more than the fence did there. But every
fence lengthened the wires by 18 to 29% at global routing. The cause is in
the nets next to the SRAMs: logic that reads SRAMs of two pairs (a read
data multiplexer, a shared enable) belongs to neither, so a fence pushes it
out of every channel, and its nets to pins up to 34 um deep in the channels
grow (``rd_data[13]`` of the first SRAM from 17.8 to 95.2 um of
half-perimeter). The more cells the fences held, the longer the rest
(slice-h2, slice-h4). The fences were not kept.

Trial slice-h5: a buffer at the wall's north end before global routing
--------------------------------------------------------------------

A net that must go round a wall can be split where it turns: a buffer at
the wall's north end, just above the strip, drives the loads in the far
channel, and each half runs straight up or down its own channel. Trial
slice-h5 put one (``BUFx4f``) on every crossing net whose ends lay more than
16 um deep in sum, ahead of the global route of run clean-5's clock-tree
database: 492 buffers on 492 nets, 246 at each wall. The global route needed
its extra iterations, disabled a clock net's non-default rule to relieve
the crowd at the two walls, read 302,885 um (run clean-5: 278,140) and the
repair after it stopped in the router as slice-h1's had (GRT-0183, on a
repair buffer's net). Not kept.

Trial slice-h6: buffers at the walls in the ECO
-----------------------------------------------

The global route and its repair are left as they were; the ECO, which
routes the block again anyway, splits the nets after its repairs
(a script ``wall_buffers.tcl``, called from ``eco.tcl`` in the trials' tree). Only nets
whose wire must be at least ``STRIP_WALL_LENGTH`` (70 um) long are split:
up from the driver to the strip's top, across, and down to the deepest load
in the other channel (run clean-5's slew nets had 100 um and more of wire).
On run clean-5's routed database 262 nets cross a wall, 226 of them at
70 um or more.

Trial slice-h6 ran the ECO stage so on run clean-5's routed slice (eight
threads): the repairs on the extraction as before (27 slew violations, 13
buffers; 187 setup endpoints), then 226 wall buffers on 226 nets, then the
reroute, which converged to no marker after its fourth optimization pass.
``eco_finish.tcl`` and ``eco_swap.tcl`` followed:

.. list-table::
   :header-rows: 1

   * - after the reroute, flow's constraints, both corners
     - run clean-5
     - slice-h6
   * - pins over the slew limit before the swaps
     - 77
     - 180
   * - drivers swapped to SLVT for slew, pins after
     - 27, 69
     - 67, 122
   * - cells swapped to SLVT for setup, worst setup slack
     - 76, +2.4 ps
     - 438, -50.0 ps

The project's timing session on its extraction lists the worst pins: the
wall buffers' own nets (``strip_wall_145_net``: a ``BUFx4f`` at the wall
driving 11 loads spread 57 um down the far channel, 133.0 ps), the driver
halves from deep in a channel up to the wall (``_08231_``, 101.9 ps) and
repair buffers left between the walls as before (``net36003``, 119.0 ps).
Nothing repaired the new nets: the ECO's repairs ran before the split, and
the split nets have no extraction to repair on. Not kept.

Trial slice-h7: the repairs again after the split
-------------------------------------------------

Trial slice-h7 (seven threads) added to slice-h6 a second round of the
ECO's repairs after the split: ``estimate_parasitics -placement``, then
``repair_design`` (15 slew violations, 29 buffers, 7 cells resized) and
``repair_timing`` (97 setup endpoints, worst +22.4 ps on the estimates
against the 40 ps margin). Its reroute converged to no marker as well.

.. list-table::
   :header-rows: 1

   * - after the reroute, flow's constraints, both corners
     - run clean-5
     - slice-h6
     - slice-h7
   * - pins over the slew limit before the swaps
     - 77
     - 180
     - 125
   * - drivers swapped to SLVT for slew, pins after
     - 27, 69
     - 67, 122
     - 46, 95
   * - cells swapped to SLVT for setup, worst setup slack
     - 76, +2.4 ps
     - 438, -50.0 ps
     - 146, +1.6 ps

The project's timing session on slice-h7's extraction finds 37 nets with a
pin over 80 ps at SS: 12 are the wall buffers' own nets (``strip_wall_178``
drives 11 loads 55 um down the far channel, 125.9 ps), several more end at
a wall buffer's input (``net24945`` into ``strip_wall_225``, 114.5 ps), and
the rest are repair buffers' nets in the channels as before. The 113
buffers at each wall's north end crowd the mouth of both channels, through
which every crossing net already passes, and the routes there grow. Not
kept: the script stayed in the trial's tree and is not in the flow.

What stands
-----------

Three kinds of change were tried on these nets at placement, at global
routing and in the ECO: fences over the channels (slice-h1 to slice-h4),
buffers at the walls before global routing (slice-h5) and in the ECO
(slice-h6, slice-h7). None beat run clean-5's 69 pins; the fences cost 18
to 29% of wire, and the wall buffers crowd the channels' mouths. The slice
stays as run clean-5 built it, and its slew row in ``signoff/pending``
names these trials. What has not been tried is a different strip: pairs
that do not stand back to back (a channel beside every SRAM, at the cost of
the strip's width), or the SRAMs turned so that their pin edges face north,
which the fakeram's pins on one side edge do not allow without a wrapper
of its own.

What was not checked: no trial was signed off; the counts above are the
flow's own reports on its constraints at both corners and the project's
timing session, not sign-off's slew check.
