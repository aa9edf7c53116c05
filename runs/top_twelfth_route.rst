Top: the east column against sign-off's mean, and the east tap's long tree net
=============================================================================

Run clean-11 (release 1.5) missed the top's port skew on 80 of 753 port
registers where release 1.4 had met it, and its worst clock pin read 87.3 ps
at SS against release 1.4's 74.3 ps. Both came from the clock-tree stage.

Cause of the port-skew miss
---------------------------

Sign-off judges port skew against the mean over every register of ``clk``
of the arrival midway between early and late at SS. The tree stage of run
clean-11 padded the east column's groups to the west column's late mean at
the tree stage plus ``TOP_EAST_LEAD`` (75 ps), a lead fitted to earlier
runs. We read run clean-11's tree-stage database in sign-off's terms (the
SDC helper's arrivals, every register of ``clk``) and set it beside the
sign-off reading of the routed top:

.. list-table::
   :header-rows: 1

   * - registers against the mean
     - tree stage, run clean-11
     - sign-off at SS, run clean-11
   * - mean
     - 396.6 ps
     - 386.5 ps
   * - east pass-through (513)
     - +7.1 to +46.8 ps
     - +11.7 to +55.7 ps
   * - result registers (186)
     - +8.4 to +47.0 ps
     - +11.8 to +49.5 ps
   * - key-switch queue (661)
     - -5.7 to +36.2 ps
     - -0.7 to +43.3 ps
   * - west operand registers (1,377)
     - -41.7 ps on average
     - -56.5 ps on average

The miss was already there at the tree stage: a fixed lead over the west
column's mean, read late, says nothing of where the east groups stand
against a mean that counts every register midway. Each gate copy of the
east column was padded from its own late arrival, and copies that the tree
builder left late as built (``pass_through/east_clk_copy_7`` at +46.8 ps)
stayed there. Sign-off moves each group by roughly 1.2 times its distance
from the mean, give or take 10 ps.

The fix (commit 22082fb) pads the east column's groups to sign-off's mean
itself, measured at the tree stage through the SDC's ``clock_arrival``
helper, plus ``TOP_EAST_OFFSET`` (10 ps). Padding the east column moves the
mean (about 0.2 ps for each ps), so the stage measures again after each
pass, up to four passes.

Cause of the clock-transition miss
----------------------------------

Of run clean-11's 42 clock pins over 50 ps at SS, 29 were the leaf buffers
below two upper-level nets of the tree under the east tap's free registers,
each a BUFx12 driving 13 to 16 leaf buffers. At the tree stage one of them
spanned 125 x 54 um and read 110 ps at its sinks. A larger driver does not
help: BUFx16f and BUFx24 in its place read 100 and 94 ps, since the wire
dominates. A buffer at the centre of each 30 um cluster of its sinks brought
the other net from 95 to 24 ps at its driver's sinks and 48 ps below. The
tree builder's own buffer distance (40 um, trial top-z2) and smaller sink
clusters (10 sinks within 30 um, trial top-z3) left both nets as they were.

The fix (same commit) splits every net of the tree builder whose sinks read
over ``TOP_TREE_SLEW`` at the tree stage into clusters of
``TOP_TREE_CLUSTER_SPAN`` (30 um) behind BUFx12 cells at their centres, with
twice the span again while the net stays over, before the groups are
padded. A bound of 45 ps split nine nets and the spine's latest group came
23 ps later (trial top-z1; ten nets on run clean-12's placement); the bound
is 70 ps, which the placement estimate exceeds only on such nets.

Trials
------

All trials ran the tree stage alone, on run clean-11's placement.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - east column against the mean (tree stage)
     - worst clock pin (tree stage)
   * - run clean-11
     - lead 75 ps
     - -5.7 to +47.0 ps
     - 109.9 ps
   * - top-z0
     - east padded to the mean and 10 ps
     - -1.0 to +26.3 ps
     - 109.9 ps
   * - top-z2
     - and tree buffer distance 40 um
     - as top-z0
     - 106.2 ps
   * - top-z3
     - and sink clusters of 10 within 30 um
     - as top-z0
     - 105.1 ps
   * - top-z1
     - and the split at 45 ps
     - spine's latest group 473.1 ps late (run clean-11: 450.3 ps)
     - nine nets split, 19 buffers

Run clean-12
------------

Run clean-12 lays out the top of commit 22082fb (the ring bridge's mend of
commit 05bdbbb and the tree stage above) from synthesis, with
``make top-final TOP_CORES=12`` in run clean-11's build folder, whose slice
and slice views did not change. Synthesis to placement took 12 minutes,
global routing 26 minutes and its repair 10, detailed routing 65 minutes to
0 violations, the ECO 1 h 30 min. The top's sign-off ran at the commit that
records it (``signoff run signoff/tac_top.toml --record``), with the port
skew row taken out of the pending list beforehand; a run of the clocks check
alone with the row still in confirmed that nothing failed under it.

.. image:: top_routed_clean12.png

The tree stage split one net (``clknet_4_11__leaf_clock_registers_2``, 71.0
to 55.3 ps at its sinks) and padded the east column in four passes:

.. code-block:: text

   clk pass 0: east column 337.2 ps midway, mean of the clock's registers 379.1 ps, target 389.1 ps.
   clk pass 1: east column 368.7 ps midway, mean of the clock's registers 385.5 ps, target 395.5 ps.
   clk pass 2: east column 393.8 ps midway, mean of the clock's registers 390.7 ps, target 400.7 ps.
   clk pass 3: east column 405.6 ps midway, mean of the clock's registers 393.1 ps, target 403.1 ps.
   clk: register groups padded to 450.9 ps late in the spine and 403.1 ps midway in the east column, 118 of the west column left as built.

The ECO's lines: -17.10 ps of setup and -31.30 ps of hold on the routed top's
extraction, +8.15 and -19.23 ps after the setup and hold repair, +8.15 and
-9.65 ps after the branch mend's 9 delay cells, 0 violations after its reroute, 1,717 slew swaps (2,110 pins
to 1,675 in the flow's view) and 83 setup swaps (+6.7 ps). Global routing:
no overflow, 856,405 um.

Sign-off: SIGNOFF OPEN, 26 checks pass; ir, lvs, electrical and levels are
open, each under its pending row.

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-11 (release 1.5)
     - run clean-12
   * - setup at SS
     - +9.0 ps
     - +4.2 ps (``ks_ready`` to ``ks_queue/read_pointer[0]``)
   * - hold, worst
     - +9.1 ps (SS)
     - +13.3 ps (FF, aged clock cells)
   * - port skew at SS (45.5 ps allowed)
     - 55.7 ps, 80 of 753
     - 43.5 ps, 0 of 753 (``configuration/table_entry[20].constants[28]``, the head of scan chain 14, at 421.5 ps against a mean of 378.0 ps)
   * - pins over 80 ps at SS, TT, FF
     - 1,494, 1,353, 1,275 (worst 378.4 ps)
     - 1,655, 1,478, 1,378 (worst 357.6 ps)
   * - clock pins over 50 ps at SS (own report)
     - 42 (worst 87.3 ps)
     - 9 (worst 72.1 ps, an arm buffer on ``clock_branch``)
   * - trunk layers
     - ``clock_tap_1``, ``clock_branch``, 1.0 um each
     - the same nets, 1.3 um each
   * - flat timing
     - pass; latest register 582.6 ps, 52.5 ps across the slices
     - pass; setup +2.4 ps, hold +4.6 ps (FF, aged); latest register 573.6 ps, 49.3 ps across the slices
   * - cells, SLVT
     - 41,993, 8.44%
     - 41,720, 8.68%
   * - power (estimate)
     - 466.9 mW
     - 466.6 mW

Bench 15 of 15, coverage 100%, mutants 30 of 30 and 20 of 20 (28 and 19 by
the design's own bench), equivalence, crossings 7 of 7, the gate-level bench
22 of 22, DRC and routing pass. IR drop (5.82% and 6.34%) and the LVS wells
(1,896) read as before under their tool rows. The own checks: floorplan,
scan (17 chains, 1,723 shifts), SLVT, flat timing and ``make ir-top`` (1.23%
and 1.16%) pass; clock transition and trunk layers fail as in the table.
``make views-top``, ``views-reports`` and ``views-check`` (the slice's views
were not written again): only the top's Liberty views fail, on the slices'
12 scan outputs, 68.6 ps later than sign-off at SS against 41.9 ps allowed;
the LEF and GDS checks pass.

A reading of the routed top at SS in sign-off's terms put the east column
from 4 ps before the mean to 26 ps after it, and the spine's configuration
registers up to 52 ps after it. The judged chain heads in the configuration
stand at 42 to 44 ps, so the margin now lies in the spine: a later spine, or
a chain head on a late register, would miss again.

What the run did not meet
-------------------------

The trunk-layer check reads worse than release 1.4 (two nets, 1.3 um each,
against one net with 0.4 um), and the top's slew count rose from 1,494 to
1,655 pins, although the worst pin is lower than in releases 1.4 and 1.5.
Neither cause was read in this run. The slice's sign-off was not run again.
