Top, sixth route (trials top-t4 to top-t7) and the slice's chain-end fork
=========================================================================

Run clean-2 left the slice's port skew open (60.3 ps, 87 of 312 registers),
and at the top setup on the limb table's read (-83.1 ps), hold at FF with
aged clock cells on the east column's inputs (-25.4 ps), the latest register
643.1 ps from ``clk``, and slice models that carried no derates. The trials
below were built to global routing on run clean-2's slice, on six threads
(top-t5 to the tree on four), and read on the global routes with sign-off's
constraints: setup at SS (``func``) and hold at FF with aged clock cells
(``func_aged``, role ``fast``).

Slice: the fork at the end of a delay chain
-------------------------------------------

In run clean-2 all 104 registers of the slice's free clock tree hang below
``clkbuf_regs_0_clk``, the end of the tree builder's delay chain
``delaybuf_17_clk`` to ``delaybuf_23_clk``, and all of them are port
registers (the beat pipeline at the west edge). ``clock.tcl`` forked that
chain end (``clock_fork_15_0`` and ``_1``), which gave these registers one
stage that no other branch has. Read from sign-off's report at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - registers
     - count
     - mean arrival (ps)
   * - all registers
     - 4,055
     - 290.1
   * - below the fork (all port registers)
     - 104
     - 340.2
   * - behind ``entry_gate`` (port registers)
     - 112
     - 267.9
   * - behind ``command_gate`` (port registers)
     - 65
     - 306.1

Shifting the 104 registers earlier in that report's arrivals gives the
port skew that sign-off would compute: 60.3 ps with no shift, 46.3 ps at
21 ps, 35.4 ps at 43 ps and 42.4 ps at 64 ps. The placement estimates at the
tree stage put the branch 48.5 ps after the mean, as the routed block did.

``clock.tcl`` now takes buffers of the chain above such a fork out, one at
a time, while the registers below it arrive more than half a buffer's delay
after the mean of all registers, and then chooses each SRAM clock feed again
on the finished tree. The first version (commit d6aad1f) took buffers out
while the branch arrived after the mean at all and left it 21.3 ps early,
three buffers short, and chose one read clock's feed from another SRAM's
clock net (179 ps late); it was stopped at global routing. In commit
4cab8a4:

.. code-block:: text

   [INFO FLW-0936] clkbuf_regs_0_clk: 104 registers 48.5 ps after the mean, delaybuf_23_clk (25.7 ps) taken out.
   [INFO FLW-0936] clkbuf_regs_0_clk: 104 registers 24.8 ps after the mean, delaybuf_22_clk (26.2 ps) taken out.
   [INFO FLW-0937] clkbuf_regs_0_clk: 104 registers below, 1.6 ps from the mean.

One SRAM's write clock then came 49 ps after its target (405 against
356 ps), since no net of the tree within reach of its pin arrives nearer;
its write data take that much more hold delay. Run clean-3
(``clean_checkout.rst``) routed the slice with this tree but stopped in the
ECO stage. On its routed block before the ECO, the project's own timing
session puts the port registers within 41.2 ps of their mean (0 of 313 over
45.5 ps; the same session reads 62.5 ps and 87 over on run clean-2's final
block, where sign-off read 60.3 ps and 87). Sign-off has not judged it.

Top: slice models with derates
------------------------------

OpenSTA applies the top's cell derate to the arcs of a slice model as to
any cell: with the slow corner's late factor of 1.113, ``scan_out[0]`` of a
slice read 491.3 ps, against 441.4 ps with the derates set to 1. The flow's
slice models carried no derates, so the top's single factor stood for the
slice's cell, wire and clock derates, whose combined effect on that arc in
the hand-off model is 1.144. The models that the top's flow and sign-off
read are now written with the grade's derates of their corner, as the
hand-off views are (``fast`` with those of ``func_aged``), and the top's
constraints set the derate of the slice's cell to 1 (commit 773e891). The
latest slice register behind a column tap moved from 599.2 ps to 632.0 ps in
the tree stage's report.

Sign-off does not allow that: its sdc check fails every derate under 5%
(``tac_slice -early, tac_slice -late: under 5% (depth-based derates need
timing.depth_derates)``, in every mode, in CI's early check of the top on
commit f360697). Derated models without that setting would count the grade
twice. Commit 4edb179 therefore returns to models without derates, which
sign-off derates as cells; trials top-t4 to top-t7 below were built on the
derated models. A model whose delay arcs carry no derate (the top's cell
derate then applies) and whose setup and hold arcs carry the grade's (the
top derates no check arcs) would be right under both; it is not written yet.

Trial top-t4: a placement region for the limb table
---------------------------------------------------

The limb table sat at x 160 to 281 um, the east column's constant copies at
x 439 um and ``limb_select`` at x 347 um. Setup slack by column of copies in
run clean-2: +21 ps (first), -25 ps (second), -83 ps (third). A region
100 um wide, centred between the first and last column's drain pins
(x 285 um), held the table and ``limb_select`` (commit 8f47bb1). Placed, the
table lay at x 235 to 333 um. The global router then left overflow after
30 extra iterations and dropped the non-default rules of the table's clock
nets, and at the tree stage the table's gated trees were the latest group
of the spine, which the others were padded to: 603.8 ps against 507.0 ps.
The trial was stopped and the region taken out (commit 9151575).

Trial top-t5: derated models and hold margins
---------------------------------------------

With the derated models, a hold margin of 20 ps and the east and scan
inputs' hold taken 20 ps early in the flow's constraints (commit 0a8a02e):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - on the global routes
     - clean-2 (eval)
     - top-t5
     - top-t6
   * - setup at SS (ps)
     - -12.5
     - -16.1 (3)
     - -10.8 (6)
   * - hold at SS (ps)
     - -13.35
     - -0.06 (1)
     - +37.1
   * - hold at FF, aged clock cells (ps)
     - --
     - -14.6 (4, ``ks_ready``)
     - +7.35
   * - slews over 80 ps at SS
     - 5,027
     - 4,965
     - 4,917
   * - port registers over 45.5 ps
     - 0 of 748
     - 0 of 748
     - 0 of 748

The flow's repair left ``ks_ready``'s registers 20.1 ps short in its own
view: it inserted up to 214 buffers on the path and took every one back
(RSZ-0064). A delay cell at the register's own pin (``HB1xp67``) cost more
setup than the path had in the flow's view, and was not kept.

Trial top-t6: ``clk`` above the centre of the taps
--------------------------------------------------

The clock pin stood at the channel nearest the die centre, between the
first and second columns, so the arm to the third column was one and a half
column pitches long. It now enters above the centre of the column taps, and
the root drives the trunk across the middle column's north slice (commit
8fed45b). At the tree stage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree stage, placement estimates
     - top-t5
     - top-t6
   * - slice ``clk`` pins (ps)
     - 216.9 to 271.6
     - 170.7 to 222.6
   * - latest slice register (ps)
     - 632.0
     - 583.1
   * - spine padded to (ps)
     - 507.0
     - 452.9
   * - setup / hold after the tree's repair (ps)
     - -1.13 / -31.77
     - +0.32 / -25.18

The middle column now runs ahead of the outer ones by about 50 ps, within
the 100 ps allowed across slices. On the global routes hold is met at SS
and at FF with aged clock cells (table above). The worst setup paths run
from the west column's beat register into the first column's sequencer
copies (-10.8 ps); the limb table's read is at -3.8 ps.

The repair on the global routes worked to a setup margin of 0 and stopped at
-10.8 ps. Rerun on trial top-t6's routes with a margin of 30 ps it took 50 s
and, after rerouting as ``route.tcl`` does, left -2.4 ps on six endpoints
(the pass-through's west valid register into the east column's gate
enables), hold at SS +37.0 ps and at FF with aged clock cells +0.97 ps.
Sign-off on the routed top of run clean-2 read the long paths 60 to 70 ps
worse than the global routes had (the limb table's read: -12.5 ps, then
-83.1 ps), so ``route.tcl`` now repairs with 30 ps of margin
(``TOP_ROUTE_SETUP_MARGIN``, commit 793e1da).

Trial top-t7: everything together
---------------------------------

Commit 75eec9a (top-t6, the repair's 30 ps margin and M5 straps 2.7 um
apart) from the floorplan on, on run clean-2's slice. The global router
ended with 0 overflow (M5 at 13.7% of 768,728 resources, against 11.4% of
814,862 in run clean-2). On the global routes, with sign-off's
constraints:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - top-t7
   * - setup at SS, flow's last report
     - -12.7 ps, TNS -28 ps (6 endpoints)
   * - worst setup paths
     - ``limb_select[1]`` into the copies beside slices 5 and 2 (-12.7, -10.6 ps), ``pass_through/west_valid`` into four east gate copies (down to -1.5 ps)
   * - hold at SS / at FF with aged clock cells
     - +34.8 ps / +7.1 ps, no endpoint short
   * - slews over 80 ps at SS
     - 4,823 (worst 662.1 ps)
   * - port registers over 45.5 ps of the mean
     - 0 of 748

The repair's margin did not carry over as it had in the separate session on
trial top-t6's routes (-2.4 ps): after the reroute the limb table's read came
back at -12.7 ps.

Detailed routing (six threads) ended with 0 violations. The routed database
(``5_2_route.odb``, before fill) was then extracted and timed in the
project's own session with sign-off's constraints, writing and reading the
SPEF as ``block_views.tcl`` does. The same session on run clean-2's final
top reads hold at FF with aged clock cells exactly as sign-off did (-25.4 ps
on 12 endpoints, ``ks_ready`` worst). Not signed off:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - routed, extracted
     - clean-2 (sign-off)
     - top-t7 (own session)
   * - setup at SS
     - -83.1 ps, 96 endpoints, TNS -2,812 ps
     - -42.5 ps, 68 endpoints, TNS -1,302 ps
   * - worst setup paths
     - the limb table's read into the constant copies
     - ``operand_in/beat[672]`` into the first column's sequencer copies (-42.5 ps), the limb table's read (-38.9 ps)
   * - hold at SS
     - -4.5 ps
     - +25.5 ps
   * - hold at FF, aged clock cells
     - -25.4 ps, 12 endpoints
     - +7.9 ps, none short
   * - port registers over 45.5 ps of the mean
     - 2 of 753
     - 0 of 748 (the session's own port list)

From the global routes to the routed top, setup lost about 30 ps on these
paths (-12.7 to -42.5 ps), against some 70 ps in run clean-2.

Slews: the buses over the slices
--------------------------------

In run clean-2 the worst slew pins are the inputs of repeaters one slice
width apart, whose nets the router took round through the spine.
``pass_through/net7437`` runs from x 173.2 to x 318.9 um at y 152 um and
took 252.4 um of wire (M2 40.1, M3 74.2, M4 59.8, M5 28.1, M6 50.2) for a
straight distance of 146 um. Over a slice M6 is the only east-west layer,
and the global router counts four tracks to a 0.57 um cell there, about 70
in 10 um of height. Counting the nets that cross each slice by the height
of their pins:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - slice
     - crossing nets
     - nets in each 10 um band from the slice's south edge
   * - ``slice[0]``
     - 442
     - 59, 45, 49, 93, 114, 77, 3, 2
   * - ``slice[1]``
     - 348
     - 82, 45, 41, 47, 105, 23, 3, 2
   * - ``slice[2]``
     - 245
     - 83, 54, 42, 34, 22, 5, 3, 2
   * - ``slice[3]``
     - 362
     - (from 40 um) 71, 104, 62, 50, 40, 29, 6
   * - ``slice[4]``
     - 269
     - (from 40 um) 10, 94, 30, 41, 37, 51, 6
   * - ``slice[5]``
     - 174
     - (from 50 um) 11, 10, 41, 46, 62, 4

Every slice has room for all the nets that cross it (about 712 tracks), but
the nets crowd the bands at the height of the slices' west pins, where both
the operand bus and part of the pass-through run, up to 114 nets where 70
fit. The next step is to spread the buses' channel repeaters over the whole
height of the row and let them step to their pins' height in the channels.
Not tried in this session.

IR drop of the top's own rows
-----------------------------

``make ir-top`` read 2.16% on VDD and 2.24% on VSS in run clean-2 (limit
2.0%), worst at the channel repeater ``wire2903`` between the first two
columns (x 172.9 um). To compare grids, the routed database of run clean-2
had its supply wiring removed and the grid built again by ``pdngen`` from a
changed ``pdn.tcl``; ``scripts/ir_spread.tcl`` then ran on it with run
clean-2's instance power and slice report. Rebuilt unchanged, the grid read
2.16% on VDD again.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - grid
     - VDD
     - VSS
   * - as built (M5 straps 5.4 um apart, M7 10.8 um)
     - 2.16%
     - 2.24%
   * - M7 straps 5.4 um apart
     - 1.88%
     - --
   * - M5 straps 2.7 um apart
     - 1.23% (at a slice's supply via)
     - 1.28%

The M5 straps feed the top's rows from the M6 straps above, and the channel
cells hang on the few that fit in a channel. ``pdn.tcl`` now sets them 2.7 um
apart (commit 75eec9a), which adds M2 to M5 via stacks in the top's rows.
Its effect on routing is seen first in run clean-3.

What was not checked
--------------------

The trials were not signed off, and only top-t7 was detail-routed; the
figures of the others are the global router's. The grid comparison rebuilt only the supply wiring of a
routed database, so signal wires overlap the new straps there; it judges
the drop, not routability. Run clean-3 carries commits 4cab8a4 (slice) and
75eec9a (top) to sign-off.
