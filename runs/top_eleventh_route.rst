Top: short hold branches, the east column's lead, and the ECO's new nets
=======================================================================

Run clean-7 met setup but missed hold at FF on two ``ks_ready`` paths and
the port-skew bound on one register. This record reads those misses on run
clean-7's routed top, gives the changes that followed, the failed run
clean-8a and run clean-8, what run clean-8 showed about the ECO's own slew
repair and the column gates' clock, the trial run clean-9 that followed,
and run clean-10, which builds those changes.

Why the ks_ready paths are short
--------------------------------

``ks_ready`` enters at the east edge and reaches
``ks_queue/visible_count[0]`` and ``[1]`` through five cells. Its minimum
input delay of 0 ps counts from the register nearest the mean clock arrival
(202.1 ps at FF with aged clock cells), while ``visible_count`` sits on the
east column's padded leaf and is clocked at 249.7 ps. The data path takes
48.4 ps, two of its cells SLVT, so the east column's lead over the mean is
what the path has to cover.

The record of run clean-7 said that the flow does not see this miss as
sign-off does. That was wrong. In the ECO's session the flow's fast view
read the path at -12.4 ps (sign-off -11.6 ps with aged clock cells), and
``repair_timing -hold`` gave up on it:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The endpoint's setup slack (46 ps in the flow, 67 ps in sign-off) is held by
a second, long branch of the same cone, through ``hold18498`` (an HB4xp67,
120 ps at SS) into the AOI21 ``_3257_``. A delay ahead of the endpoint would
spend that slack. The short branch, from ``rebuffer25340`` into the OR3
``_3255_``, had 112 ps of setup slack of its own.

``flow/tac_top/hold_branch.tcl`` (commit eff2256) mends such endpoints after
the ECO's hold repair. For each endpoint still within
``ECO_HOLD_BRANCH_MARGIN`` (10 ps) of a hold miss it finds the load pin of
the short path, tries each cell of ``ECO_HOLD_BRANCH_CELLS`` ahead of that
pin alone, and keeps the first that clears hold while the setup through the
pin stays above ``ECO_SETUP_MARGIN``. On run clean-7's final database, with
its extraction, it took the worst hold in the flow's fast view from
-12.38 ps to +3.78 ps with 9 cells, setup unchanged. That trial timed the
new nets as wires of no length, which hid the fault of run clean-8a below.

The mean that port skew is judged against
-----------------------------------------

Sign-off takes the port-skew bound (45.5 ps) from the mean of the middle of
the early and late arrival of every register of the clock, not of the port
registers. In run clean-7 at SS that mean was 369.0 ps over 6,634
registers: the spine's 3,381 at 400.0 ps, the west column's 1,892 at
330.2 ps and the east column's 1,361 at 345.8 ps. The judged port registers
(753) are the east column's and the scan chains' ends in the spine, whose
scan ports carry budgets in the functional mode. The east column's lay from
38 ps before the mean to 1 ps after it, and the head of chain 14
(``configuration/table_entry[24].constants[57]``) 46.8 ps after it.

Each ps of the east column's lead over the west column's mean moves the
east column about 0.8 ps later against the mean and the mean about 0.2 ps
later. Commit f1ac1e7 raised ``TOP_EAST_LEAD`` from 20 to 60 ps, which
should put the east column from about 7 ps before the mean to 33 ps after
it and the chain end about 39 ps after it (``doc/floorplan.rst``).

Slew repair in the ECO
----------------------

Commit c736f93 runs ``repair_design`` in the ECO on the routed top's
extraction, with the nets that cross a slice held (``crossing_nets`` in
``crossing.tcl``), before the setup and hold repair. On run clean-7's final
database it took the pins over 80 ps at SS in the flow's view from 2,363 to
1,444 (391 buffers on 342 nets), setup unchanged.

Run clean-8a
------------

Run clean-8a ran the ECO stage alone at commit eff2256 on run clean-7's
routed top. ``insert_buffer -location`` takes um, and ``hold_branch.tcl``
gave it database units, so its delay cells were placed off the die and
legalization took them to the corner: setup -400.8 ps, on the nets of
``ks_queue`` that now ran to them (25 to 35 fF). Commit 893e417 passes um.

Run clean-8
-----------

Run clean-8 (``clean_checkout.rst``) built the top again from its clock tree
with the lead of 60 ps, and ran the ECO with the slew repair and the fixed
branch mend. The lines of its ECO:

::

   worst slack max -28.18
   worst slack min -27.59
   [INFO RSZ-0034] Found 682 slew violations.
   [INFO RSZ-0038] Inserted 946 buffers in 682 nets.
   [INFO RSZ-0046] Found 287 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -18.29
   [INFO FLW-0985] ks_queue/visible_count[0]$_SDFF_PP0_/D: HB2xp67_ASAP7_75t_R ahead of ks_queue/_3257_/A1, hold -18.3 to 1.4 ps, setup there 53.6 ps.
   [INFO FLW-0986] Hold on short branches: 6 delay cells, 5 endpoints left as they are.
   worst slack max 3.32
   worst slack min -4.81
   [INFO FLW-0966] 1808 drivers swapped to SLVT for slew, 0 taken back for hold, pins over the slew limit 2648 before, 2038 after.
   [INFO FLW-0965] 204 cells swapped to SLVT, worst setup slack -28.8 ps.

The flow's own view ended at -28.8 ps of setup after the reroute, and
sign-off read +5.9 ps. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-7
     - run clean-8
   * - setup at SS
     - +22.9 ps
     - +5.9 ps (``operand_in/beat[673]`` to ``group_seq/products_done[7]``)
   * - hold, worst
     - -11.6 ps (FF, aged clock cells)
     - +10.5 ps (FF, aged clock cells, ``ks_ready`` to ``visible_count[4]``); +17.7 ps at SS, +13.7 ps at FF
   * - port skew at SS (45.5 ps allowed)
     - 46.8 ps
     - 36.4 ps (the same register, 419.1 ps against a mean of 382.7 ps)
   * - pins over 80 ps at SS, TT, FF
     - 2,355, 1,777, 1,613 (worst 348.8 ps)
     - 2,036, 1,699, 1,444 (worst 366.0 ps)

At SS the mean moved from 369.0 to 382.7 ps: the spine's registers to
401.1 ps, the west column's to 339.9 ps, the east column's to 396.4 ps. The
judged east registers lie from 32.3 ps before the mean to 34.0 ps after it.

What run clean-8 showed
-----------------------

Sign-off's slew pins at SS, classed by their nets' routed layers as in
``top_tenth_route.rst``: 1,347 over 120 um on M6 and M7 (the crossing
nets), 49 over 120 um with more than 30% on M2 to M5, 334 up to 120 um with
more than 30% on M2 to M5 (607 in run clean-7), and 306 up to 120 um on M6
and M7 (67). Of all 2,036, 580 lie on nets that the ECO's repair made. Its
``wire`` buffers are mostly ``BUFx2``, placed up to 90 um from their loads,
and ``group_seq/wire26084`` (a ``BUFx2``, 23.7 fF) heads the worst setup
path with 104 ps of slew. The repair read the extraction for the nets that
it found, but a net that it made has no extracted parasitics, and the timer
took it as a wire of no length.

Since commit a879b9a the ECO loads the placement estimate first and reads
the extraction over it, so that every net that a repair makes or changes is
estimated and the others keep their extraction. On run clean-8's ECO input
the slew repair then chose 127 ``BUFx16f``, 62 ``BUFx12f``, 110 ``BUFx6f``,
77 ``BUFx4f``, 226 ``BUFx3`` and 348 ``BUFx2`` (950 buffers), against 10,
39, 15, 130 and 752 of ``BUFx12f``, ``BUFx6f``, ``BUFx4f``, ``BUFx3`` and
``BUFx2`` before (946). Read on placement estimates for every net, the
pins over 80 ps fell from 2,276 to 1,770.

The ECO's swaps gave four ``ICGx1`` gates SLVT, which stopped the scan check
at elaboration, since it had models of the RVT gates only. Commit 76d3676
writes the gate models for each threshold voltage, and the check then
passed on run clean-8 (17 chains, 1,722 shifts).

The column gates' clock
-----------------------

The project's clock-transition report finds 403 clock pins over 50 ps at
SS on run clean-8 (worst 74.3 ps). Of the 391 that its listing names, 89
are gates on the west column's feeds, 264 registers of gate copies, 25
leaf buffers of the east column's tree and 5 feeds on their root. Read in
the project's session on the final extraction:

- The west column's feeds of 22 and 23 gates read 61.7 to 63.1 ps at their
  gates, and those of 8 and 9 gates 31.0 ps. Their root,
  ``clock_west_0``, drives seven feeds over 137 um and reads 56.6 ps.
- The RVT ``ICGx4`` gate copies read up to 63.7 ps at their registers
  (``ks_queue/store[10].slot_gate/gate_copy_3``, 13 registers). With the
  cell swapped in place on the same extraction: 52.0 ps as LVT, 54.4 ps as
  ``ICGx5``, 45.1 ps as SLVT, 40.4 ps as ``ICGx6p67DC``, whose clock pin
  loads 5.56 fF against 2.06 fF.
- Two nets of the east column's tree, each a ``BUFx12`` driving 14 leaf
  buffers along the column, read up to 73.4 ps.

Commit 58f6fd9 makes the copies SLVT ``ICGx4`` cells, halves the feed span
to 12 um and gives the feeds on each side of the spine a root of their own.
At the tree stage of run clean-9 that put the west column's mean 35 ps
earlier (364.7 ps against 399.7 ps). By the figures above, the mean of all
registers would then move about 10 ps earlier, the chain end to about
46 ps after it, and no east lead can hold both the chain end and the east
column's latest register within 45.5 ps. Commit 46d141a therefore puts one
column root above the two half roots, which brings the west column's mean
back to 384.1 ps, and raises the lead to 75 ps, which keeps the east
column's target at 459.1 ps (459.7 ps). The half roots are named off the
pattern by which ``clock.tcl`` finds its roots, since the first names let
it count the column's groups twice. The east column's two tree nets are
left as they are.

Run clean-9 (trial)
-------------------

Run clean-9 was meant to build commit 46d141a from its clock tree, in a copy
of run clean-8's build folder. Two runs of the tree stage overlapped in that
folder: the first, on the working files between 58f6fd9 and 46d141a (one
column root above half roots named ``clock_west_0_north`` and ``_south``,
lead 60 ps), was still running when the settings of 46d141a were copied in
and the stage was started again. The second run failed at the end, on the
stage log that the first had moved,

::

   mv: cannot stat '.../4_1_cts.tmp.log': No such file or directory

and the first run's ``4_cts.odb``, newer than the stamp, went on through
routing, the ECO and sign-off. Its tree is therefore that of no commit: the
half roots match ``clock.tcl``'s root pattern, so the pad step read every
column group twice (236 west groups left as built), and with the lead at
60 ps the east column's target was 444.6 ps. The run is kept as a trial of
the ECO's estimate (a879b9a) and of the column gates' clock, and run
clean-10 builds 46d141a from its tree stage.

Sign-off (SIGNOFF OPEN: 26 checks pass; ir, lvs, electrical and levels are
open) and the project's own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-8
     - run clean-9 (trial)
   * - setup at SS
     - +5.9 ps
     - +9.3 ps (``operand_in/beat[676]`` to ``scale_tracker/first_gate``)
   * - hold, worst
     - +10.5 ps (FF, aged clock cells)
     - +10.4 ps (FF, aged clock cells, ``ks_ready`` to ``visible_count[4]``); +14.9 ps at FF, +18.2 ps at SS
   * - port skew at SS
     - 36.4 ps (mean 382.7 ps)
     - 43.8 ps (the same register at 420.8 ps, mean 377.0 ps)
   * - pins over 80 ps at SS, TT, FF
     - 2,036, 1,699, 1,444 (worst 366.0 ps)
     - 1,510, 1,341, 1,279 (worst 386.1 ps, ``pass_through/wire15356/A``)
   * - clock pins over 50 ps at SS (own report)
     - 403 (worst 74.3 ps)
     - 37 (worst 75.3 ps): 25 leaf buffers of the east column's tree, 5 feeds on the half roots, 3 on ``clock_branch``, 3 on a gate tree of the spine, 1 ring root
   * - flat timing
     - pass (hold +4.4 ps at FF, aged)
     - pass (setup +2.4 ps, hold +4.6 ps at FF with aged clock cells; latest register 575.8 ps, 49.1 ps across the slices)
   * - routed wire
     - 698,248 um
     - 697,047 um

The ECO's own lines: the routed top read -20.06 ps of setup and -25.07 ps
of hold on its extraction (run clean-8: -28.18 and -27.59 ps), its slew
repair inserted 992 buffers on 697 nets, and after the repairs the flow read
+11.15 ps and -7.83 ps. After the reroute its swaps took the flow's count
from 1,991 pins to 1,528, and the setup swaps changed 70 cells (+9.3 ps).
Run clean-8's ECO had ended at -28.8 ps in the flow's view after its
reroute, which its new nets without parasitics explain.

The port-skew reading bears out the model above. The west column came about
15 ps earlier and the east column with it, since the lead stayed at 60 ps,
so the mean moved 5.7 ps earlier and the chain end came 43.8 ps after it.
Run clean-10's lead of 75 ps keeps the east column where run clean-8 had it.

Run clean-10
------------

Run clean-10 is a clean clone of commit cf8b057 (the flow of 46d141a) in a
copy of run clean-9's build folder, with the tree stage's stamp touched so
that ``make top-final`` (eight threads) ran the top again from its clock
tree; the floorplan and placement are run clean-8's, whose inputs did not
change. The tree stage read the west column at 384.1 ps and padded the east
column to 459.1 ps, with 648 pad buffers. The top's sign-off ran at commit
d327aa0, whose changes since cf8b057 are records.

.. image:: top_routed_clean10.png

The ECO's lines: -15.68 ps of setup and -35.33 ps of hold on the routed
top's extraction, 988 buffers on 697 nets from the slew repair, +1.07 and
-8.79 ps after the setup and hold repair, 5 delay cells from the branch
mend (+6.67 and -15.20 ps after it, the changed nets now estimated), and
after the reroute 1,627 slew swaps (2,030 pins to 1,494 in the flow's view)
and 109 setup swaps (+1.9 ps).

Sign-off FAIL: 24 checks pass; slack and clocks fail, and ir, lvs,
electrical and levels are open.

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-8 (release 1.4)
     - run clean-10
   * - setup at SS
     - +5.9 ps
     - -3.0 ps on 2 endpoints (``ks_ready`` into ``ks_queue/visible_count[0]``)
   * - hold, worst
     - +10.5 ps (FF, aged clock cells)
     - met in every mode and corner
   * - port skew at SS
     - 36.4 ps (mean 382.7 ps)
     - 46.5 ps, 1 of 753 (``configuration/table_entry[24].constants[57]`` at 422.7 ps, mean 376.2 ps)
   * - pins over 80 ps at SS, TT, FF
     - 2,036, 1,699, 1,444 (worst 366.0 ps)
     - 1,476, 1,303, 1,221 (worst 362.9 ps)
   * - clock pins over 50 ps at SS (own report)
     - 403 (worst 74.3 ps)
     - 54 (worst 79.9 ps)
   * - flat timing
     - pass
     - FAIL: setup -3.7 ps at SS on the same 2 paths; hold met; latest register 572.1 ps, 48.2 ps across the slices
   * - trunk layers
     - ``clock_branch`` 0.4 um below M6
     - ``clock_branch`` 0.1 um below M6

Floorplan, scan (17 chains, 1,722 shifts) and SLVT pass. The mean fell
6.5 ps against run clean-8 although the east column's target held, so the
lead of 75 ps, set from the tree stage's own view of the west column, did
not hold the mean in sign-off's view: the west column's SLVT gates and
shorter feeds gain more in the routed, derated reading than at the tree
stage. The chain end also came 3.6 ps later. The setup miss was not read
further. ``make ir-top`` and ``make views`` were not run on run clean-10,
and it is not released.

What was not checked
--------------------

The branch mend's five endpoints that it left are counted, not named, in
its log. Run clean-9's views were not written and its tree is that of no
commit, so none of its figures stands in the README. The slew classes rest on the DEF's routed segments, not on the
extraction. The column-gate readings change one cell at a time on a fixed
extraction, and the feed and root figures come from existing feeds of each
size, not from a rerouted tree.
