Top-level floorplan and clocking
================================

The top places its slices in two rows with their north edges facing each
other across a spine, so that every slice takes its clock, reset and drain
control from the spine. Operands and pass-through data enter at the west edge,
results, key-switch requests and the pass-through output leave at the east
edge, and the ring, clocks, resets and scan enter at the north edge. The data
of each interface therefore flows west to east, as it does inside a slice.

- The south row is placed R0 and the north row MX, so a slice's north edge
  faces the spine in both rows and its west edge stays west.
- A column at the west edge holds the operand input and fan-out registers and
  the first pass-through stage. A column at the east edge holds the result
  register, the key-switch request queue and the second pass-through stage.
- The spine holds the group sequencer, the scale tracker, the configuration
  table, the ring node with its bridge, the reset synchronizers and the clock
  trunk.
- The vertical channels between slice columns hold repeaters and clock
  branches only. The margins at the north and south edges hold repeaters.

The operand, pass-through and result buses run east-west on M6 over the
slices, at the height of the slice pins that they serve, and come down to the
pins in the channels and columns. M7 carries the vertical runs and the clock
trunk. Nothing is buffered inside a slice, so the repeaters stand in the
channels, the columns and the spine.

The sizes below are derived in the flow from the slice outline, which is read
from the slice's abstract, and from five widths that are set in one place
with the other flow settings.

Slice outline
-------------

The slice outline is chosen with the slice count, because two rows of square
slices give a 2:1 die only at four columns. Its area comes from the placed
slice at 52% utilization, with the SRAMs counted as occupied. Its shape comes
from the 2:1 die with plain columns: at three columns and the widths below,
three slice widths must equal four slice heights plus 21.6 um.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - quantity
     - value
     - note
   * - slice cells after placement (scan and design repair included)
     - 5,560 um2
     - 39,280 cells
   * - six SRAMs of 8.36 x 33.6 um, and taps
     - 1,750 um2
     -
   * - core at 52% utilization, SRAMs counted as occupied
     - 14,060 um2
     - 7,310 um2 occupied
   * - die across, slice width w
     - 51.84 + 3w um
     - columns 12.096 and 16.416, two channels of 11.664
   * - die down, slice height h
     - 36.72 + 2h um
     - margins 2 x 6.48, spine 23.76
   * - 2:1 die
     - w = 7.2 + 4h/3
     -
   * - h = 2.16k with w on the 0.432 um grid
     - k = 44, 47, 50
     - 133.92 x 95.04, 142.56 x 101.52, 151.2 x 108 um
   * - outline, k = 47
     - 142.56 x 101.52 um
     - core 140.4 x 99.36 um, 13,950 um2, 52.4% at placement
   * - die at six slices
     - 487.73 x 244.08 um
     - 2:1 within one grid step, with the 20.3 um west column below
   * - SRAM strip, three mirrored pairs along the south edge
     - 30.03 um
     - between the SRAMs of a pair, whose pins face each other

The outline's width is a multiple of 0.432 um (sites and M5 tracks) and its
height a multiple of 2.16 um (rows and M4 tracks), so that the slice pins land
on the top's tracks. The SRAM strip runs along the long edge.

Die
---

The die is the west column, the slice columns and channels, and the east
column across, and two margins, two slice rows and the spine down. All five
widths are rounded onto the placement and track grids (0.432 um across,
2.16 um down). One more 2.16 um step is reserved in the spine, since the
north row may move towards the spine by up to one step to put its mirrored
pins on the M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - width
     - value
     - rule
   * - west column
     - 20.304 um
     - 20 um, rounded up
   * - east column
     - 16.416 um
     - 16 um, rounded up
   * - channel between slice columns
     - 11.664 um
     - 12 um at most, rounded down
   * - spine
     - 23.76 um + 2.16 um
     - 20 um at least, rounded up, plus the step for the north row
   * - margin at north and south
     - 6.48 um
     - 5 um, rounded up
   * - core margin
     - 1.08 um
     - four rows

The west column was 12 um wide until run top-c2, where its input registers,
their clock gates and their hold cells filled it to 87% and global routing
overflowed beside it; it is now 20 um (see West column below).

The die is then made 2:1. If the slices make it too tall, the two edge
columns widen by the same amount. Otherwise the spine grows. The flow warns
when the columns widen by more than one grid step, and names the slice
outline that would fill the die with plain columns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - case
     - slice (um)
     - die (um)
     - ratio
     - edge columns (um)
   * - six slices
     - 142.56 x 101.52
     - 487.73 x 244.08
     - 1.998
     - 20.3 and 16.4
   * - six slices, square outline
     - 125.28 x 125.28
     - 574.56 x 287.28
     - 2.000
     - 85.5 and 89.9
   * - eight slices, square outline
     - 125.28 x 125.28
     - 574.99 x 287.28
     - 2.002
     - 17.3 and 21.6
   * - eight slices, first sizing
     - 101 x 101
     - 468 x 232
     - 2.02
     - 12 and 16

At six slices the square outline that the slice first had gives a die 44%
larger, the excess all in the edge columns. With the first sizing's smaller
slice and the widths unrounded, the same rule gives about 118 x 86 um and a
die of about 405 x 203 um.

Six slices stand in two rows of three. There is then no channel at the middle
of the die: the two channels lie a third and two thirds of the way across.

Regions and pins
----------------

Each cell of the top is placed in the region of its unit, found by its RTL
instance name. The pass-through is split by its stage names, and its unnamed
glue (the gate enables and valid resets) goes with the stage that it drives.
The regions hold the units during global placement only. They are removed
before design repair, since legalization keeps cells of no region out of
every region, and the repeaters that repair adds belong to none.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - region
     - units
     - extent
   * - west
     - ``operand_in``, first stage of ``pass_through``
     - west column, full core height
   * - east
     - ``result_out``, ``ks_queue``, second stage of ``pass_through``
     - east column, full core height
   * - spine
     - ``group_seq``, ``scale_tracker``, ``configuration``, ``ring_node``, ``ring_bridge``, reset synchronizers and the rest
     - between the rows, from column to column

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - edge
     - ports
     - layers
   * - west
     - ``op_*``, ``pt_in_*``
     - M4, M6
   * - east
     - ``res_*``, ``ks_*``, ``pt_out_*``
     - M4, M6
   * - north
     - ``ring_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5, M7 (``clk`` on M7)

Over a slice the top routes east-west on M6 alone, and the global router
counts fewer than half of its tracks there. The operand bus crosses each row
at the height of the slices' west pins (35 to 67 um up a slice), so the
pass-through bus is kept out of that band. Its bits are shared among the four
bands that the two rows leave above and below it, in proportion to their
heights, and a bit enters and leaves at the same height:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``pt_in_data``, ``pt_out_data``
     - row
     - height (um, at six slices)
   * - 511 to 382
     - north, above the operand band
     - 202.8 to 236.6
   * - 381 to 256
     - north, below it
     - 137.1 to 169.8
   * - 255 to 130
     - south, above it
     - 74.3 to 107.0
   * - 129 to 0
     - south, below it
     - 7.5 to 41.3

Each port has a buffer, which stands next to its pin. The buffers of the
west and east ports join the column at their edge, and those of the north
ports stand in the north margin.

Signals route on M2 to M7. M8 and M9 carry the supply only.

Repeaters
---------

One slice width of M6 meets the 80 ps transition limit at SS only with a
BUFx6f or stronger repeater. Design repair after placement therefore uses
BUFx6f and stronger buffers only, and estimates wires with the RC of M6 and
M7, where the long nets run. Timing and hold repair later may use any
buffer.

Design repair estimates the slew of a long wire at about two and a half
times what timing then reads, and so would put a BUFx6f every 36 um of M6.
Long wires are therefore repaired first against 200 ps, which spaces BUFx12f
about 85 um apart (35 ps read by timing), and the 80 ps limit is then met on
the rest. A repeater that would land on a slice is moved west or east, along
its bus, to the nearest channel or column, so the long buses are repeated at
the channel crossings, about one slice width apart.

Routed, that span still missed the limit in run clean-6: net3132, 150 um of
M6 from a BUFx12f, read 120 ps at SS, because 17.4 fF of its 28.0 fF was
coupling to the bus bit on the next track. Nets that cross a slice
therefore take three M6 tracks in the global route (a spacing rule of
0.096 um, ``TOP_CROSSING_SPACING``), which also keeps them out of the
spine's M2 and M4, and during detailed routing every other M6 track over
the slices is blocked, so that no two wires there run on neighbouring
tracks (``flow/tac_top/crossing.tcl``). The rule itself is not kept for
detailed routing, which it slowed about fivefold. In run clean-7 the
crossing nets read a median of 96 ps at SS before the ECO's swaps (run
clean-6: 136 ps), so most still miss by a few picoseconds.

Clocking
--------

``clk`` enters at the north edge above the centre of the column taps, so
that the arms to the first and the last column are equally long. At four
columns that is the middle channel. At six slices it lies above the middle
column's north slice.

- A root buffer stands by the pin in the north margin. The trunk runs on M7
  straight down, across the north row, to a branch buffer in the spine, with
  a buffer at least every 80 um where it runs down a channel. Over a slice
  there are no rows, and at six slices the root drives the trunk across the
  slice alone.
- From the branch one arm runs along the spine on M6 to each column tap.
  Every arm has as many buffers as the longest arm needs, spread evenly, so
  the short arms are padded by buffer delay and every tap is the same number
  of stages from the pin. At six slices each outer arm is one column pitch
  long. Until run clean-2 the pin stood at the second channel, the far arm
  was one and a half column pitches long, and the third column's slices were
  clocked 55 ps after the first column's; the middle column now runs about
  50 ps ahead of the outer ones (trial top-t6, at the tree stage).
- Each tap drives the ``clk`` pins of the two slices of its column, which
  both face the spine, and two roots for the top's own sinks nearest it: one
  for the free registers and one for the clock gates. The tree builder
  buffers only the nets below these roots and below the gates.
- Inside a slice the tree runs on M4 and M5.

The tree builder balances each of its nets on its own, so the registers
behind a clock gate arrive 100 to 200 ps after the free ones. Once the tree
stands, the registers are taken in groups (those behind one gate, or the
free ones on one leaf net), and each group is delayed by buffers ahead of
its root until it arrives with the latest group of its clock.

West column
~~~~~~~~~~~

The input registers of the operand and pass-through buses stand in the west
column, and their minimum input delay is 0 ps from the mean clock arrival of
the port registers. A register clocked at that mean, through about 500 ps
of tree with 0.95 on the early path and 1.113 on the late one, misses hold
by about 126 ps at SS (run top-c2). The column therefore gets a clock of its
own, which is not padded to the rest of the top:

- Each clock gate of the column is copied, and each copy (an SLVT ICGx4)
  drives at most 16 registers directly, taken in order of height and within
  24 um of each other. The copies have the gate's own inputs.
- The copies are fed by a root in the column at the spine, driven from the
  nearest tap. Below it one root for each side of the spine drives one
  BUFx16f for each 12 um of the column on that side. The root above the two
  keeps the column's arrival near that of the single root it replaced.
- The east column's gates are copied and fed in the same way.

Sign-off takes the port-skew bound (45.5 ps) from the mean arrival of every
register of ``clk``, midway between its early and late arrival at SS. The
judged port registers are the east column's and the scan chains' ends in the
spine. The west column's are listed as a clock offset. The west column holds
about 1,890 of the 6,640 registers, some 55 ps before the mean, so it pulls
the mean early: the spine, padded to its latest group, lies 20 to 45 ps after
it, and the chain ends with it.

The east column's groups are padded to that mean, measured at the tree stage
in the same terms, plus ``TOP_EAST_OFFSET`` (10 ps), so that the east column
sits just after the mean and leaves room for the chain ends. Padding the east
column (about 1,360 registers) moves the mean by about 0.2 ps for each ps, so
the tree stage measures the mean again after each pass and pads once more,
up to four passes. Each pass moves a group's late arrival by what its midway
arrival lacks, which falls short by the early derate, so the passes approach
the target from below. On run clean-11's placement the east column's
registers then lay from 1 ps before the mean to 26 ps after it at the tree
stage, against 6 ps before to 47 ps after with a fixed lead over the west
column's mean, which sign-off read as up to 55.7 ps after it.

The west column's lead over the mean helps its input hold, which is met by
hold buffers in the column: +11.5 ps on the global routes of trial top-t1.
The east column's inputs (``ks_ready``, ``res_credit``) lose hold as the
column comes later, which the hold repair of the later stages restores.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - budget at SS
     - value
     - share
   * - insertion from ``clk`` to any register
     - 600 ps
     -
   * - top trunk, pin to slice ``clk`` pin
     - about 300 ps
     - half
   * - slice tree
     - about 300 ps
     - half
   * - skew across slices
     - 100 ps
     -

``ring_clk`` drives only the ring node and its bridge in the spine. Its pin
stands on the north edge with the ring ports, a root buffer stands by it, and
one buffer straight below it in the spine feeds the tree of the ring node.

Power grid
----------

The slice grid ends in M5 straps, which are its supply pins. The top carries
the current on M8 and M9, which hold no signal, and takes it down on M6 and M7
over the slices and the top's own rows. Its own cells get M5 straps only
where the top has rows, since the slices block M5.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - layer
     - width (um)
     - pitch (um)
     - direction
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - horizontal
     - rails on the top's rows
   * - M5
     - 0.12
     - 5.4
     - vertical
     - top rows only, joins the rails to M6
   * - M6
     - 0.288
     - 10.8
     - horizontal
     - crosses the slices' M5 straps, which are joined to it
   * - M7
     - 0.544
     - 10.8
     - vertical
     -
   * - M8
     - 1.6
     - 6.4
     - horizontal
     -
   * - M9
     - 1.6
     - 6.4
     - vertical
     - pin layer, fed from the bumps

Pitches are those of one net. VDD and VSS alternate at half the pitch.

- The vias between M6 and M7 are cut at a pitch of 0.34 um by 0.08 um, since
  the default arrays place V6 cuts 34 nm apart against the 45 nm rule.
- The vias between M8 and M9 are cut at 0.114 um.
- The platform gives M8 and M9 no resistance. The flow sets 8.4 and 8.9
  mohm/um from the extraction rules, so that the grid analysis can run.

Static IR drop and bump map
---------------------------

The 3% drop allowed for each rail is shared between the levels, since their
drops add: 1.0% inside a slice and 2.0% in the top grid, from the bumps to
the slice pins and the top's rails. The top grid gets the larger share
because at 2.5 to 3 W/mm2 it carries the current of every slice.

The drop of a grid fed at bumps grows with the power density and with the
square of the bump pitch. The kit's reference case read 1.3% at 1.6 W/mm2
with each rail's bumps 50 um apart, fed at points on the straps under 16 um
pads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - bump pitch a rail
     - 2.5 W/mm2
     - 3 W/mm2
     - note
   * - 50 um
     - 2.0%
     - 2.4%
     - over the 2.0% share
   * - 44.8 um (7 straps)
     - 1.6%
     - 2.0%
     - no margin
   * - 38.4 um (6 straps)
     - 1.2%
     - 1.4%
     - chosen

The bump map therefore places each rail's bumps 38.4 um apart in both
directions, six M9 strap pitches, on a lattice centred on the die. The VSS
lattice is offset by half a pitch in both directions, so the bumps form a
checkerboard 27 um apart. Each bump feeds every strap of its net under its
16 um pad, which is three straps at the 6.4 um pitch, at its centre and 6 um
above and below. At the six-slice die of 487.73 x 244.08 um this gives 65
VDD and 72 VSS bumps, with up to nine feed points each. ``make top-bumps`` writes
the feed points from the straps of the built grid, in the form that the
sign-off power sources take.

Figures that rest on the slice's abstract, such as the top's placed timing,
are estimates until the slice is routed and its views are written again.
