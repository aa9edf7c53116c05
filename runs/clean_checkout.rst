Sign-off from a clean checkout
==============================

Run clean-11
------------

Run clean-11 builds the RTL of the ring reset repair (``runs/rtl_freeze.rst``,
section Ring reset repair) from an empty build folder on a new machine,
about three times slower than the one of the earlier runs. The slice ran
from synthesis at commit 734eb5f on eight threads (``make grade
slice-final NUM_CORES=8``); its sources and flow are the same at every
later commit. Its sign-off ran at commit 78e581a. ``make top-final
TOP_CORES=12`` then built the slice views and the top from synthesis at
commit 78e581a, and the top's sign-off ran at commit e615bec
(``signoff run signoff/tac_top.toml --record``, on that commit's configuration
and pending keys), followed by the project's
own checks.

.. image:: top_routed_clean11.png

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - slice, synthesis to GDS (routing stage 2 h 53 min, to 0 violations; ECO stage 2 h 2 min, its whole-block reroute from 8,880 violations after its first pass to 0)
     - 5 h 43 min
   * - slice sign-off
     - 15 min
   * - slice views, top synthesis to the routed top (global routing 17 min, detailed routing 1 h 16 min, 18 passes: 12,206 after the first, 0 after the last)
     - 2 h 11 min
   * - top ECO stage and GDS
     - 1 h 45 min
   * - top sign-off
     - 44 min (after a first run of the timing groups alone, 24 min)

Slice
~~~~~

The slice's sign-off ends OPEN on its slews alone (28 checks pass). Its
figures equal run clean-5's in every digit that sign-off prints: setup
+2.4 ps at SS, hold +4.9 ps at FF with aged clock cells, port skew 25.0 ps,
69 pins over 80 ps at SS (41 at TT, 35 at FF, worst 163.8 ps), 216,255 um
of wire, 0 router violations, DRC pass, IR drop 0.60%, 74.4 mW at TT. The
bench on the slice's netlist, which runs the top's testbench with the new
case ``ring_keep``, passes 14 of 14 runs. The project's own checks on the
slice: floorplan, scan (2 chains, 2,092 shifts), SLVT (2.48%) and trunk
layers pass; the clock-transition report fails on the same 5 pins as
before; the four-state reset check passes.

Top
~~~

Top (``build/signoff/tac_top``, SIGNOFF OPEN with the pending rows of commit
e615bec: 25 checks pass; ir, lvs, clocks, electrical and levels are
open):

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-10 (previous RTL)
     - run clean-11
   * - cells at synthesis
     - 18,482 (release 1.4)
     - 19,039
   * - clock tree (tree stage's view)
     - west column as built at 384.1 ps, east column padded to 459.1 ps, 648 pad buffers
     - spine padded to 450.3 ps, east column to 461.3 ps, 648 pad buffers
   * - global routing
     - (run clean-8's)
     - no overflow, 842,507 um
   * - setup at SS
     - -3.0 ps on 2 endpoints (``ks_ready`` into ``ks_queue/visible_count[0]``)
     - +9.0 ps
   * - hold, worst corner and mode
     - met
     - +9.1 ps at SS, +14.9 ps at FF (fresh and with aged clock cells)
   * - port registers over 45.5 ps from the mean at SS
     - 1 of 753 (46.5 ps)
     - 80 of 753 (55.7 ps at ``pass_through/pt_out_data[86]``, 442.1 ps against a mean of 386.5 ps): 64 result registers and 16 of the east pass-through stage
   * - pins over 80 ps at SS, TT, FF
     - 1,476, 1,303, 1,221 (worst 362.9 ps)
     - 1,494, 1,353, 1,275 (worst 378.4 ps, at ``wire17308/A``)
   * - clock slew at TT (sign-off's 60 ps)
     - pass
     - 30.5 ps, pass
   * - router violations, DRC
     - 0, pass
     - 0 in the routing stage (18 passes) and in the ECO's reroute; DRC pass
   * - routed wire
     - 698,248 um (release 1.4)
     - 705,518 um
   * - IR drop in sign-off's model (tool rows)
     - 5.82% VDD, 6.34% VSS
     - 5.82% VDD, 6.34% VSS (tried again; the same)
   * - LVS wells (tool row)
     - 1,890
     - 1,896 (tried again)
   * - placed cells, SLVT share
     - 41,393 (run clean-8), 8.70%
     - 41,993, 8.44%
   * - power at TT (estimate)
     - 466.5 mW (release 1.4)
     - 466.9 mW

The ECO's lines: -22.01 ps of setup and -35.08 ps of hold on the routed
top's extraction, 1,099 buffers on 690 nets from the slew repair, +3.24 and
-19.86 ps after the setup and hold repair, 7 delay cells from the branch
mend (7 endpoints left as they were), and after the reroute 1,639 slew swaps
(2,067 pins to 1,515 in the flow's view) and 72 setup swaps (+9.0 ps). The
flow's report after the branch mend read -1,584.69 ps of setup. A placed
estimate of the ECO's database before its reroute reads +1.10 ps on the same
netlist, and the swap stage, on a new extraction, +9.0 ps, so the figure
was a timer reading in the mend's own session, whose trial cells are made
and removed, and not a path of the design; its cause was not traced further.

The top's first sign-off failed its crossings check: the synchronizers of
both ring handshakes are now emptied by the clear of both resets, not by
their own domain's reset, and the check takes a clear between two stages
only where the crossing's ``gated_by`` names it. The clear is synchronous to
each synchronizer's own clock (``configuration_clear`` in ``clk``, its
synchronized copy in ``ring_clk``), so ``signoff/tac_top.toml`` names both,
and the check then passed. A first run of the timing groups alone had also
found that nothing failed under the setup row, which was removed.

The project's own checks on run clean-11:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, scan (17 chains, 1,723 shifts), SLVT (top 8.44%)
     - pass
   * - flat timing (``make flat-timing``)
     - pass: setup +2.4 ps at SS (inside the slices), hold +4.6 ps at FF with aged clock cells, +8.7 ps at SS; latest register 582.6 ps from clk, skew across the slices 52.5 ps
   * - clock transition
     - FAIL: top 42 pins over 50 ps at SS (worst 87.3 ps), 29 of them the leaf buffers of two nets of the east column's register tree; slice 5 (run clean-10: 54 and 5)
   * - trunk layers
     - FAIL at the top: 2 of 9 trunk nets, ``clock_tap_1`` and ``clock_branch``, 1.0 um each off M6 and M7 beyond the pin stubs; slice pass
   * - ``make ir-top``
     - pass: 1.23% VDD, 1.18% VSS
   * - ``make views`` (views-check)
     - FAIL only on the top's Liberty views: 12 output arcs more than 42.5 ps off sign-off at SS (17.6 to 25.4 ps at the other views), the count of the slices' scan outputs that failed in run clean-8 (70.7 ps); the arcs were not named in this run. LEF, GDS and the slice's Liberty views pass

Run clean-11 is release 1.5. It meets setup and hold where run clean-10
missed setup by 3.0 ps, and carries the ring reset repair, but its port
skew misses on 80 registers of the east column where run clean-10 missed on
one. The result registers average 418.3 ps at SS against a mean of 386.5 ps,
which the west column's 1,377 operand registers at 330.0 ps pull down; the tree stage set the east column from its own view, as in run
clean-10. The miss was not read further.

Run clean-8
-----------

A clean clone of commit f1ac1e7 ran in a copy of run clean-7's build
folder. The slice did not change and was not rebuilt; its sign-off is run
clean-6's (run clean-5's databases). That commit changes only the east
lead in the clock-tree section of the top's settings, which the floorplan
stamp also holds, so the stamps were written anew and the floorplan and
placement results, which do not read the lead, were touched in stage order:
``make top-final`` (eight threads) ran the top from its clock tree. Its
routing stage ran at f1ac1e7. The clone was moved to commit 893e417 before
the ECO started, so the ECO ran with the slew repair of c736f93 and the
branch mend of eff2256 with 893e417's fix; c736f93's change to
``crossing.tcl`` moves a proc and finds the same 1,883 nets. Before
sign-off the stamps were written again and the results from the routing
stage on touched in order, so that make finds them up to date. The top's
first sign-off failed its slack and clocks checks on two pending rows
alone (hold and port skew), under which nothing failed; the top's sign-off
ran again on the same databases at commit 3fc9ff6, which removes them
(``signoff run signoff/tac_top.toml --record``). The flow changes between
893e417 and 3fc9ff6 are not read by sign-off; the scan check's gate models
(76d3676) are read by ``make scan-top``. The project's own checks,
``make ir-top`` and ``make views`` followed. ``runs/top_eleventh_route.rst``
reads the run.

.. image:: top_routed_clean8.png

Top (``build/signoff/tac_top``, SIGNOFF OPEN with the pending rows of commit
3fc9ff6: 26 checks pass; ir, lvs, electrical and levels are open):

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-7
     - run clean-8
   * - setup at SS
     - +22.9 ps
     - +5.9 ps (``operand_in/beat[673]`` to ``group_seq/products_done[7]``)
   * - hold, worst corner and mode
     - -11.6 ps (FF, aged clock cells; ``ks_ready`` into ``ks_queue/visible_count[0]``, 2 endpoints), -0.8 ps at FF; +11.2 ps at SS
     - +10.5 ps (FF, aged clock cells; ``ks_ready`` into ``ks_queue/visible_count[4]``), +13.7 ps at FF, +17.7 ps at SS
   * - pins over 80 ps at SS, TT, FF
     - 2,355, 1,777, 1,613 (worst 348.8 ps)
     - 2,036, 1,699, 1,444 (worst 366.0 ps, at ``pass_through/wire15742/A``)
   * - port registers over 45.5 ps from the mean
     - 1 of 753 (46.8 ps, ``configuration/table_entry[24].constants[57]``)
     - 0 of 753 (worst 36.4 ps at SS, the same register; 23.4 ps at TT, 17.7 ps at FF)
   * - clock slew at TT (sign-off's 60 ps)
     - 43.5 ps, pass
     - 42.0 ps, pass
   * - router violations, DRC
     - 0, pass
     - 0 in the routing stage and in the ECO's reroute; DRC pass
   * - routed wire
     - 694,056 um
     - 698,248 um
   * - IR drop in sign-off's model (tool rows)
     - 5.82% VDD, 6.34% VSS
     - 5.82% VDD, 6.34% VSS (tried again; the same)
   * - LVS wells (tool row)
     - 1,890
     - 1,890 (tried again; the same)
   * - placed cells, SLVT share
     - 39,985, 8.64%
     - 41,393, 8.70%
   * - power at TT (estimate)
     - 466.0 mW
     - 466.5 mW

The ECO's slew repair inserted 946 buffers on 682 nets, its branch mend 6
delay cells, and its swaps took the flow's count from 2,648 pins to 2,038
(1,808 drivers) and changed 204 cells for setup.

The project's own checks on run clean-8:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, SLVT (top 8.70%)
     - pass
   * - scan
     - FAIL at elaboration with the checks of commit 893e417: four ``ICGx1`` gates that the ECO made SLVT had no model; pass with commit 76d3676's models (17 chains, 1,722 shifts)
   * - flat timing (``make flat-timing``)
     - pass: setup +2.4 ps at SS (inside the slices), hold +4.4 ps at FF with aged clock cells, +17.2 ps at SS; latest register 576.0 ps from clk, skew across the slices 51.2 ps
   * - clock transition
     - FAIL: top 403 pins over 50 ps at SS (worst 74.3 ps), slice 5 (run clean-7: 347 and 5)
   * - trunk layers
     - FAIL at the top: 1 of 9 trunk nets (``clock_branch``, 0.4 um off M6 and M7 beyond the pin stubs); slice pass
   * - ``make ir-top``
     - pass: 1.23% VDD, 1.18% VSS
   * - ``make views`` (views-check)
     - FAIL only on the top's Liberty views: the slices' 12 scan outputs up to 70.7 ps later at SS than the top's sign-off (run clean-7: 70 ps). Its first run read sign-off's timing table for func at SS empty, since a diagnosis session had started sign-off's timing script in that folder and rewritten it; it was run again after the second sign-off

Run clean-8 is release 1.4. Against release 1.3 (run clean-6) it meets
hold and port skew with more margin and has 828 fewer slew pins at the top,
for 5.7 ps less setup slack.

Run clean-7
-----------

A clean clone of commit 82658df ran in a copy of run clean-6's build
folder. The slice did not change and was not rebuilt; its sign-off is run
clean-6's (run clean-5's databases). ``make top-final`` (eight threads)
built the top again from its floorplan, since that commit adds the crossing
rule to the routing section of the top's settings and puts the clk pin on
M7; its synthesis and the slice views, whose content was unchanged, were
kept. Detailed routing with the rule was stopped (run clean-7a), and the
clone was moved to commit c6dd3e3, which reran the top from its routing
stage; that run's ECO was stopped in its detailed routing (run clean-7b),
and commit 6bb1b47, which routes the ECO in a session of its own, ran the
ECO and the stages after it. The top's sign-off ran at commit 8150437,
whose only change is its pending rows (``signoff run
signoff/tac_top.toml --record``), then the project's own checks,
``make ir-top`` and ``make views``. ``runs/top_tenth_route.rst`` reads
the run.

.. image:: top_routed_clean7.png

Top (``build/signoff/tac_top``, SIGNOFF OPEN with the pending rows of commit
8150437: 23 checks pass; ir, lvs, slack, clocks, electrical and levels are
open):

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-6
     - run clean-7
   * - setup at SS
     - +11.6 ps
     - +22.9 ps
   * - hold, worst corner and mode
     - +5.0 ps (FF, aged clock cells); +20.2 ps at SS, +14.3 ps at FF
     - -11.6 ps (FF, aged clock cells; ``ks_ready`` into ``ks_queue/visible_count[0]``, 2 endpoints), -0.8 ps at FF; +11.2 ps at SS
   * - pins over 80 ps at SS, TT, FF
     - 2,864, 2,057, 1,987 (worst 504.4 ps)
     - 2,355, 1,777, 1,613 (worst 348.8 ps, at ``pass_through/wire15230/A``)
   * - port registers over 45.5 ps from the mean
     - 0 of 753 (worst 45.4 ps)
     - 1 of 753 (46.8 ps, the same register, ``configuration/table_entry[24].constants[57]``)
   * - clock slew at TT (sign-off's 60 ps)
     - 40.6 ps
     - 43.5 ps, pass
   * - router violations, DRC
     - 0, pass
     - 0 in the routing stage (8 iterations, 43 minutes) and in the ECO's reroute; DRC pass
   * - routed wire
     - 733,679 um
     - 694,056 um (325,464 um on M6)
   * - IR drop in sign-off's model (tool rows)
     - 5.82% VDD, 6.34% VSS
     - 5.82% VDD, 6.34% VSS (tried again; the same)
   * - LVS wells (tool row)
     - 1,890
     - 1,890 (tried again; the same)
   * - placed cells, SLVT share
     - 40,192, 9.01%
     - 39,985, 8.64%
   * - power at TT (estimate)
     - 467.9 mW
     - 466.0 mW

The ECO's slew swaps took the flow's count from 4,543 pins to 2,363 (2,072
drivers, one taken back for hold), and its setup swaps changed 6 cells.

The project's own checks on run clean-7:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, scan (17 chains, 1,722 shifts), SLVT (top 8.64%)
     - pass
   * - flat timing (``make flat-timing``)
     - FAIL on hold: -11.8 ps at FF with aged clock cells and -1.3 ps fresh, the ``ks_ready`` paths of sign-off's hold row; setup +2.4 ps at SS (inside the slices), hold +10.7 ps at SS; latest register 570.0 ps from clk, skew across the slices 45.3 ps
   * - clock transition
     - FAIL: top 347 pins over 50 ps at SS (worst 79.0 ps), slice 5 (run clean-6: 391 and 5)
   * - trunk layers
     - FAIL at the top: 1 of 9 trunk nets (``clock_branch``, 0.8 um off M6 and M7 beyond the pin stubs), 1.1% of the trunk wire below M6; slice pass
   * - ``make ir-top``
     - pass: 1.23% VDD, 1.16% VSS
   * - ``make views`` (views-check)
     - FAIL only on the top's Liberty views: the slices' 12 scan outputs 70 ps later at SS than the top's sign-off (run clean-6: 69 ps)

Release 1.3 stays run clean-6: run clean-7 is the better routed top on its
slews and setup, but it misses hold at FF on two input paths that run
clean-6 met.

Run clean-6
-----------

A clean clone of commit 3561ed5 ran in a copy of run clean-5's build
folder. The slice's stages found their inputs unchanged and did not run:
its databases are run clean-5's (and so run clean-4's). Its sign-off was
run again on them (``signoff run signoff/tac_slice.toml --record``) with
run clean-5's figures. ``make top-final`` (eight threads, the new default)
built the top again from its floorplan, since commit 9e1d279 changed the
clock-tree section of its settings (the pad groups of at most 60 um); its
synthesis and the slice views, whose content was unchanged, were kept. The
top's first sign-off found nothing under two pending rows (clock slew at
TT, port skew) and so failed its clocks check on the rows alone; commit
ac0efcb removed them and the top's sign-off was run again on the same
databases (``--record``). The project's own checks, ``make ir-top`` and
``make views`` followed. ``runs/top_ninth_route.rst`` reads the top's run.

.. image:: top_routed_clean6.png

Top (``build/signoff/tac_top``, SIGNOFF OPEN with the pending rows of commit
ac0efcb: 26 checks pass; ir, lvs, electrical and levels are open):

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-5
     - run clean-6
   * - setup at SS
     - +8.6 ps
     - +11.6 ps (``ks_ready`` to ``ks_queue/ks_valid``)
   * - hold, worst corner and mode
     - +6.8 ps (FF, aged clock cells)
     - +5.0 ps (FF, aged clock cells); +20.2 ps at SS, +14.3 ps at FF
   * - pins over 80 ps at SS, TT, FF
     - 3,013, 2,182, 2,137 (worst 693.1 ps)
     - 2,864, 2,057, 1,987 (worst 504.4 ps, at ``pass_through/wire16844/A``; 123 over the Liberty's 320 ps)
   * - port registers over 45.5 ps from the mean
     - 1 of 753 (50.4 ps)
     - 0 of 753 (worst 45.4 ps, the same register, ``configuration/table_entry[24].constants[57]``)
   * - clock slew at TT (sign-off's 60 ps)
     - 64.5 ps on 2 pins
     - 40.6 ps, pass
   * - router violations, DRC
     - 0, pass
     - 0 in the routing stage and in the ECO's reroute; DRC pass
   * - IR drop in sign-off's model (tool rows)
     - 5.82% VDD, 6.34% VSS
     - 5.82% VDD, 6.34% VSS (tried again; the same)
   * - LVS wells (tool row)
     - 1,890
     - 1,890 (tried again; the same)
   * - placed cells, SLVT share
     - 40,117, 9.27%
     - 40,192, 9.01%
   * - power at TT (estimate)
     - 468.3 mW
     - 467.9 mW

The ECO's slew swaps took the flow's count from 5,330 pins to 2,869 (2,181
drivers), and its setup swaps changed 9 cells.

Slice (``build/signoff/tac_slice``, SIGNOFF OPEN: electrical): as run
clean-5, 69 pins over 80 ps at SS (worst 163.8 ps), setup +2.4 ps, hold
+4.9 ps at FF with aged clock cells.

The project's own checks on run clean-6:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, scan (17 chains, 1,722 shifts), SLVT (top 9.01%)
     - pass
   * - flat timing (``make flat-timing``)
     - pass: setup +2.4 ps at SS (inside the slices), hold +3.5 ps at FF with aged clock cells, +19.8 ps at SS; latest register 581.3 ps from clk, skew across the slices 55.5 ps
   * - clock transition
     - FAIL: top 391 pins over 50 ps at SS (worst 79.3 ps), slice 5 (run clean-5: 362 and 5)
   * - trunk layers
     - FAIL at the top: 2 of 9 trunk nets (``clk``, 0.9 um off M6 and M7 beyond the pin stubs; ``clock_branch``, 0.9 um), 1.9% of the trunk wire below M6; slice pass
   * - ``make ir-top``
     - pass: 1.23% VDD, 1.24% VSS
   * - ``make views`` (views-check)
     - FAIL only on the top's Liberty views: the slices' 12 scan outputs 69 ps later at SS than the top's sign-off (run clean-5: 68 ps)

Run clean-5
-----------

A clean clone of commit 216b86a ran in a copy of run clean-4's build
folder, so that only the stages whose inputs' content had changed ran
again. ``make slice-final NUM_CORES=8`` reran the slice's ECO stage and
those after it (run clean-4's build predates commit ed173c7, which changed a
comment in the ECO section of the slice's settings); its reroute took the
same iterations as run clean-4's, and the routed database and netlist came
out byte for byte the same. ``make top-final TOP_CORES=7`` ran beside it
and built the top from synthesis on the same slice views (regenerated
afterwards from the new slice database, also unchanged). The clone was
then moved to commit 0206b69 (pending rows and records) for the slice's
sign-off, and to commit 2895043, which adds the top's threshold-voltage
swaps, for the top's last stages and sign-off (``signoff run
signoff/tac_top.toml --record``); the project's own checks and ``make
views`` followed. The records commit after it changes only the reasons of
the pending rows, not their keys. ``runs/top_eighth_route.rst`` reads the
top's run.

.. image:: top_routed_clean5.png

Top (``build/signoff/tac_top``, SIGNOFF OPEN with the pending rows of commit
2895043: 25 checks pass; ir, lvs, clocks, electrical and levels are open):

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-4
     - run clean-5
   * - setup at SS
     - -73.5 ps, 51 endpoints, TNS -971.5 ps
     - +8.6 ps, met
   * - hold, worst corner and mode
     - +0.9 ps (FF, aged clock cells); +16.1 ps at SS
     - +6.8 ps (FF, aged clock cells); +17.1 ps at SS, +15.9 ps at FF
   * - pins over 80 ps at SS, TT, FF
     - 6,267, 2,571, 2,342 (worst 660.7 ps)
     - 3,013, 2,182, 2,137 (worst 693.1 ps, at ``slice[2].slice_unit/acc_data[109]``)
   * - port registers over 45.5 ps from the mean
     - 1 of 753 (48.0 ps)
     - 1 of 753 (50.4 ps, ``configuration/table_entry[24].constants[57]``)
   * - clock slew at TT (sign-off's 60 ps)
     - 41.8 ps
     - 64.5 ps on 2 of 6,936 pins (one leaf net)
   * - router violations, DRC
     - 0 after 9 iterations, pass
     - 0 after 7 iterations, and after 6 in the ECO's reroute; DRC pass
   * - IR drop in sign-off's model (tool rows)
     - 5.82% VDD, 6.34% VSS
     - 5.82% VDD, 6.34% VSS (tried again; the same)
   * - LVS wells (tool row)
     - 1,890
     - 1,890 (tried again; the same)
   * - placed cells, SLVT share
     - 40,617, 2.88%
     - 40,117, 9.27%
   * - power at TT on the workload, block
     - 468.1 mW
     - 468.3 mW (an estimate)

The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - run clean-5
   * - floorplan, scan shift, SLVT share, four-state reset
     - pass at both levels (SLVT 2.48% and 9.27%)
   * - clock transition (50 ps at SS)
     - FAIL: slice 5 pins (worst 66.7 ps), top 362 (worst 76.0 ps)
   * - trunk layers
     - slice pass; top FAIL, 3 of 9 trunk nets (``clk``, ``clock_tap_1``, ``clock_branch``; 1.8% of the trunk wire below M6)
   * - flat timing
     - FAIL: setup -44.9 ps at SS on 11 endpoints, all from input ports (``ks_ready``, ``res_credit``, ``pt_in_data[349]``), +2.4 ps inside the slices; hold +1.0 ps at FF, +1.3 ps with aged clock cells; insertion 573.8 ps, skew across the slices 50.7 ps (both met)
   * - ``make ir-top``
     - pass: VDD 1.23%, VSS 1.27%, as in run clean-4
   * - ``make views``, ``make views-check``
     - views written; the checks pass but for the top's Liberty views, whose 12 slice scan outputs stand 68 ps (SS), 27 to 35 ps (other views) later than the top's sign-off, as in run clean-4 (66 ps)

Flat timing counts the input budgets from the mean clock arrival of all
31,000 registers at SS (429.7 ps), the slices' included, and sign-off from
the top's own registers (372.0 ps), so the inputs have 57.7 ps less in the
flat session. The worst input path, ``ks_ready`` into
``ks_queue/read_pointer[3]``, passes two hold buffers of the flow's
repairs (``hold19252``, and ``hold25552``, a ``HB1xp67`` delay cell), put
in for a hold miss on ``ks_queue`` that only the flow's own sessions, with
both corners loaded, read (-15.1 ps in the ECO; sign-off's worst hold is
+6.8 ps).

The slice (``build/signoff/tac_slice``, SIGNOFF OPEN on its slews alone, at
commit 0206b69) reads every figure of run clean-4: setup +2.4 ps, hold
+4.9 ps at FF with aged clock cells, port skew 25.0 ps, 69 pins over 80 ps
at SS (worst 163.8 ps), IR 0.60%, 74.4 mW, and its record check passes.

Run clean-4
-----------

The clean clone of run clean-3 (commit 4cab8a4, built from an empty build
folder; its slice's stages had run up to detailed routing) was moved to
commit 9e040f3, and ``make slice-eco-route NUM_CORES=8`` found every stage
up to the routed block unchanged by its content and ran only the ECO's
repair and reroute (``slice_eco_markers.rst``). The clone was then moved to
commit a82bf68, whose changes touch only the stages after the reroute, and
``make slice-final NUM_CORES=8`` filled, extracted, swapped and finished
the slice. The slice's sign-off (``signoff run signoff/tac_slice.toml``)
and ``make top-final TOP_CORES=12`` then ran side by side, which is what
``make signoff`` runs one after the other; the slice was signed off again
at commit 5be8210, whose only change is its pending rows. A trial ECO at
another slew margin shared the machine on three threads from the top's
placement on (run slice-f4).

.. image:: top_routed_clean4.png

Top (``build/signoff/tac_top``, SIGNOFF OPEN with the pending rows of the
release commit; the first run, before the figures were recorded, failed
only its record check, on the new hold slack and cell area):

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-2
     - run clean-4
   * - setup at SS
     - -83.1 ps, 96 endpoints, TNS -2,812 ps
     - -73.5 ps, 51 endpoints, TNS -971.5 ps
   * - hold, worst corner and mode
     - -25.4 ps (FF, aged clock cells), 12 endpoints
     - +0.9 ps (FF, aged clock cells); +16.1 ps at SS, +10.0 ps at FF
   * - pins over 80 ps at SS, TT, FF
     - 6,234, 2,417, 2,195
     - 6,267, 2,571, 2,342 (worst 660.7 ps)
   * - port registers over 45.5 ps from the mean
     - 2 of 753
     - 1 of 753 (48.0 ps)
   * - clock slew at TT (sign-off's 60 ps)
     - 41.2 ps
     - 41.8 ps
   * - router violations, DRC
     - 0, pass
     - 0 after 9 iterations, pass
   * - IR drop in sign-off's model (tool rows)
     - 5.82% VDD, 6.35% VSS
     - 5.82% VDD, 6.34% VSS
   * - LVS wells (tool row)
     - 1,896
     - 1,890
   * - placed cells, cell area
     - 37,255, 6,203.7 um2
     - 40,617, 6,537.6 um2
   * - power at TT on the workload, block
     - 467.8 mW
     - 468.1 mW (an estimate)

The top's worst setup paths at SS (flat timing, ``build/checks/flat``)::

    -73.8  operand_in/beat[675]$_DFF_P_ -> group_seq/slice_copy[3].acc_bank_copy$_SDFF_PP0_
    -68.7  operand_in/beat[675]$_DFF_P_ -> group_seq/slice_copy[0].acc_bank_copy$_SDFF_PP0_
    -60.3  operand_in/beat[675]$_DFF_P_ -> group_seq/slice_copy[0].acc_first_copy$_SDFF_PP0_
    -45.8  group_seq/limb_select[2]$_DFF_P_ -> group_seq/slice_copy[2].q_copy[3]$_DFF_P_ (the modulus copy beside slice 2)

On the global routes after the repair, the project's own session with
sign-off's constraints read -9.8 ps of setup (17 endpoints,
``pass_through/west_valid`` into the east gate copies' enables), +19.2 ps
of hold at SS and -5.8 ps at FF with aged clock cells (``ks_ready``), so
the routed top read about 64 ps worse in setup and 6.7 ps better in hold.

The project's own checks (``make signoff-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - run clean-4
   * - floorplan, scan shift, SLVT share, four-state reset
     - pass at both levels (SLVT 2.48% and 2.88%)
   * - clock transition (50 ps at SS)
     - FAIL: slice 5 pins (worst 66.7 ps), top 468 (worst 95.0 ps)
   * - trunk layers
     - slice pass; top FAIL, 3 of 9 trunk nets (``clk``, ``clock_tap_2``, ``clock_branch``; 2.4% of the trunk wire below M6)
   * - flat timing
     - FAIL: setup -73.8 ps in the top, +2.4 ps in the slices; hold -0.1 ps at FF (``res_data[42]``); insertion 568.8 ps, skew across the slices 43.8 ps (both met)
   * - ``make ir-top``
     - pass: VDD 1.23%, VSS 1.27% (run clean-2: 2.16%, 2.24%), on the grid with M5 straps 2.7 um apart
   * - ``make views``, ``make views-check``
     - views written; the checks pass but for the top's Liberty views, whose 12 slice scan outputs stand 66 ps (SS), 26 to 32 ps (other views) later than the top's sign-off (run clean-2: 72 ps)

Slice (``build/signoff/tac_slice``, SIGNOFF OPEN: 28 checks pass, the
slews open):

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-2
     - run clean-4
   * - setup at SS
     - +5.7 ps
     - +2.4 ps
   * - hold, worst corner and mode
     - +9.9 ps (FF, aged clock cells)
     - +4.9 ps (FF, aged clock cells)
   * - port skew at SS
     - 60.3 ps, 87 of 312 over 45.5 ps
     - 25.0 ps, none over (pending row taken out)
   * - pins over 80 ps at SS, TT, FF
     - 26, 22, 20 (worst 125.0 ps)
     - 69, 41, 35 (worst 163.8 ps at ``place24898/A``)
   * - clock slew at TT (sign-off's 60 ps)
     - 25.9 ps
     - 21.7 ps
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - IR drop
     - 0.64%
     - 0.60%
   * - placed cells, utilization
     - 47,216, 57.9%
     - 46,884, 57.7%
   * - power at TT on the workload
     - 74.5 mW
     - 74.4 mW (48.4 mW in the SRAMs; an estimate)

The ECO's reroute was clean after 8 iterations. Its SLVT swaps took the
slews on the flow's constraints from 77 to 69 pins (27 drivers), and 76 cells
on paths that missed setup were swapped, which ended at +2.4 ps.

Run clean-3 (stopped in the slice's ECO stage)
----------------------------------------------

A clean clone of commit 4cab8a4 with an empty build folder ran ``make
signoff-slice NUM_CORES=8``, to carry the slice's chain-end fork
(``runs/top_sixth_route.rst``) to sign-off before the top. Synthesis,
placement, the tree, global and detailed routing ran as in run clean-2
(detailed routing 0 violations). The ECO stage's full reroute then stood at
3 violations from its 19th optimization iteration to its 40th, where run
clean-2's had reached 0 by its 30th. The whole run shared the machine with
the global route of trial top-t4, which was taken for stopped at 11:05 but
ran on until 14:58, and from the ECO's 25th iteration with trial top-t7's
detailed routing; the stage took 2.5 to 10 minutes an iteration. It was stopped at the 40th iteration,
2 h 50 min into the stage, since no top could have been built and signed
off on it within the session. The stage's router runs deterministically at
a fixed thread count, so a rerun on the same inputs would stop there again;
the violations were not located, since the router writes its report only at
the end.

What the run gives: the routed slice before its ECO stage
(``5_3_fillcell.odb``), extracted and timed at SS with sign-off's functional
constraints in the project's own session, puts the port registers that
sign-off judges (its list from run clean-2) within 41.2 ps of their mean, 0
of 313 over 45.5 ps; the beat pipeline's registers average 20 ps after the
mean. The same session on run clean-2's blocks reads 62.5 ps and 87 over
(final) and 63.1 ps and 87 over (before the ECO), against sign-off's
60.3 ps and 87 over, so it orders the blocks as sign-off does. This is a
reading of the project's timer, not a sign-off figure.

Release 1.0 therefore stays the build of run clean-2.

Run clean-2 (release 1.0)
-------------------------

``make signoff`` and then ``make views`` on a fresh clone with an empty
build folder. The slice's stages ran first, at commit b20fedd, under ``make
signoff-slice`` on eight threads (``NUM_CORES=8``). Its sign-off run was
stopped once the slice's GDS was written, the clone was brought to commit
be35d9f, whose changes after b20fedd touch no input of the slice's stages
(the top's flow, the testbench, documents), and ``make signoff NUM_CORES=8
TOP_CORES=12`` then found the slice's stages up to date by their content,
signed the slice off, built the top from synthesis to GDS and signed it off,
and ran the project's own checks. Trials at global routing shared the
machine during the slice's stages.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - slice, synthesis to GDS on eight threads (detailed routing 46 min, ECO stage 62 min; global-route trials of the top shared the machine)
     - 2 h 14 min
   * - slice sign-off
     - 6 min
   * - slice views, top synthesis to GDS on twelve threads (global routing 14 min, repair and second global route 5 min, detailed routing 29 min, 0 violations)
     - 1 h 7 min
   * - top sign-off
     - 15 min
   * - own checks (floorplan, scan, SLVT, clock, flat timing, IR, four-state reset)
     - 21 min
   * - ``make signoff`` at be35d9f in all, the slice's stages already built
     - 1 h 49 min
   * - ``make views`` after it, beside the own checks (views and their checks)
     - 23 min

Verdicts. In the ``make signoff`` run the slice ended FAIL on its port skew,
which had no pending row, and the top FAIL on its record only, since its
figures had moved from run top-s6e's. With the pending rows brought to this
run (commit 016e0fa), ``signoff run --record`` on the same build folder ended
OPEN for the slice (clocks and electrical open, 26 checks passed) and OPEN
for the top (ir, lvs, slack, clocks, electrical and levels open, 24 passed),
and recorded both levels' figures in ``runs/signoff.csv``. The rows' wording
was refined after that commit, with the same keys. A first pair of these
runs, started together, let the top read the slice's folder while it was
being rewritten (its IR item passed and its levels item found no slice
run), so the verdicts here come from runs made one after the other. ``make views`` wrote every view, and its checks passed but
for the top's Liberty on the slices' twelve scan outputs (72 ps later than
sign-off, see the hand-off record).

.. list-table::
   :header-rows: 1

   * - slice figure
     - run clean-2
     - run clean-1
   * - setup, hold (ps)
     - +5.7, +9.9 (FF, aged clock cells)
     - +4.1, +3.7
   * - slew pins over 80 ps at SS (worst)
     - 26 (125.0 ps)
     - 35 (148.0 ps)
   * - port skew at SS (limit 45.5 ps)
     - 60.3 ps, 87 of 312 registers over
     - 41.2 ps
   * - clock pin slew at TT (sign-off)
     - 25.9 ps
     - 24.0 ps
   * - placed cells, utilization routed
     - 47,216, 57.9%
     - 47,156, 57.7%
   * - power at TT, IR drop
     - 74.46 mW, 0.64%
     - 73.98 mW, 0.50%
   * - SLVT share (own check)
     - 2.56%
     - 2.24%
   * - clock transition over 50 ps at SS (own check)
     - 3 pins, worst 53.4 ps
     - 38 pins, worst 92.2 ps
   * - trunk-layer check (own)
     - 1 trunk net, 1 leaf net
     - 4 trunk nets, 5 leaf nets

.. list-table::
   :header-rows: 1

   * - top figure
     - run clean-2
     - run top-s6e (e14b64e)
   * - setup at SS (endpoints)
     - -83.1 ps (96)
     - -25.4 ps (31)
   * - hold at SS, at FF with aged clock cells
     - -4.5, -25.4 ps
     - -43.6, -42.9 ps
   * - slew pins over 80 ps at SS (worst)
     - 6,234 (661.8 ps)
     - 4,893 (489.7 ps)
   * - port registers off the mean by more than 45.5 ps
     - 2 of 753
     - 343 of 753
   * - IR drop, VDD and VSS (sign-off; ``make ir-top``)
     - 5.82%, 6.35%; 2.16%, 2.24%
     - 5.79%, 6.31%; 1.95%, 2.10%
   * - placed cells, power
     - 37,255, 467.8 mW
     - 36,148, 463.7 mW
   * - flat timing setup (top, into the slices), latest register
     - -83.4, -24.5 ps, 643.1 ps
     - -27.0, +5.1 ps, 609.5 ps
   * - clock pins over 50 ps at SS, trunk nets with wire below M6
     - 585, 5 of 13
     - 311, 11 of 13

Run top-s6e's sign-off read slice models without wire delay, so its top
figures are not fully comparable. The east column, now padded to the west
column's mean, brought the port skew and ``ks_ready``'s hold at SS within
reach. The top's setup is worse: the limb table's read into the far
constant copies lost 58 ps between global and detailed routing, and the
west column's valid into the sequencer's slice copies now misses too. The
slice's forked clock tree mended its clock pins and trunk nets but costs its
port skew one buffer stage. The record of trials top-t1 to top-t3 gives
the causes.

.. image:: top_routed_clean2.png

Run clean-1
-----------

``make signoff`` and then ``make views`` on a fresh clone of commit af7e110
with an empty build folder: both levels from their sources to GDS, the
sign-off command on each, and the project's own checks. The slice flow ran
on six threads (``NUM_CORES``), the top's on twelve (``TOP_CORES``); other
runs shared the machine, so the times are long.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - slice, synthesis to GDS (detailed routing 34 min, ECO stage 36 min)
     - 1 h 35 min
   * - slice sign-off
     - 10 min
   * - slice views, top synthesis to GDS (detailed routing 1 h 33 min, eight passes: 13,038 / 2,380 / 1,732 / 45 / 25 / 13 / 13 / 0 violations)
     - 2 h 10 min
   * - top sign-off
     - 28 min
   * - own checks (floorplan, scan, SLVT, clock, flat timing, IR, four-state reset)
     - about 25 min
   * - ``make signoff`` in all
     - 4 h 32 min
   * - ``make views`` after it (views and their checks)
     - 1 min 19 s

``make views`` wrote the GDS, LEF, Liberty at the slow, fast and typical
corners, netlist, SPEF and SDC of both levels into ``build/views``, and its
view checks passed.

Verdicts
~~~~~~~~

The slice's sign-off in this run ended FAIL on one item only: its port skew
now passes (41.2 ps against 45.5 ps), so the pending row kept for it from
run slice-s5 had nothing left under it. With that row removed and the slews'
row brought to this run's figures (commit bbffe91), ``signoff run`` on the
same build folder ended OPEN (mutants and electrical open) and recorded the
slice's figures. The top's sign-off ended FAIL on its record only (setup
-168.6 ps against the -210.3 ps recorded from run top-r3, beyond the 2%
band); every other failing item lay under a pending row. Its pending rows
were then brought to this run's figures, the IR-drop row split into the
sign-off model's VDD part and the grid's own VSS fault, and ``signoff run`` with ``--record`` on
the same build folder ended OPEN (ir, lvs, slack, clocks, electrical and
levels open, 24 checks passed) and recorded the top's figures.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-1
     - run slice-s5 (c024e5e)
   * - setup, hold (ps)
     - +4.1, +3.7 (FF, aged clock cells)
     - +2.3, +6.5
   * - slew pins over 80 ps at SS (worst)
     - 35 (148.0 ps)
     - 16 (123.3 ps)
   * - port skew at SS (limit 45.5 ps)
     - 41.2 ps
     - 53.0 ps (beat_first[4])
   * - clock pin slew at TT
     - 24.0 ps
     - 34.1 ps
   * - placed cells, cell area
     - 47,156, 6,306.2 um2 (57.7%)
     - 47,325, 6,325.3 um2 (57.9%)
   * - power at TT, IR drop
     - 73.98 mW, 0.50%
     - 74.07 mW, 0.43%
   * - SLVT share (own check)
     - 2.24%
     - 1.89%
   * - clock transition over 50 ps at SS (own check)
     - 38 pins, worst 92.2 ps
     - 44 pins, worst 89.9 ps

The clean checkout does not reproduce run slice-s5. That run finished the
flow at c024e5e in a build folder whose earlier stages had been made by
earlier runs, each stage being redone only where its inputs' content had
changed, so the stages up to its ECO stage came from runs whose thread
counts and order are not on record. The first stage that differs is the
floorplan, whose setup repair in that folder still ran with the clock tree's
earlier margins. The record "Slice reproducibility" traces it.

Top
~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-1
     - run top-r3 (7073af9)
   * - setup at SS (endpoints)
     - -168.6 ps (138)
     - -210.3 ps (204)
   * - hold at SS, at FF with aged clock cells
     - -33.9, -65.8 ps
     - -53.8, -48.3 ps
   * - slew pins over 80 ps at SS (worst)
     - 5,127 (579.7 ps)
     - 5,278 (762.8 ps)
   * - port registers off the mean by more than 45.5 ps
     - 599 of 752
     - 737 of 752
   * - IR drop, VDD and VSS
     - 5.79%, 9.67%
     - 5.79%, 6.32%
   * - LVS wells counted untapped
     - 1,890
     - 1,896
   * - placed cells, power
     - 41,383, 465.6 mW
     - 41,327, 466.4 mW
   * - flat timing setup (top, into the slices), latest register
     - -171.4, -176.0 ps, 652.8 ps
     - -213.2, -186.4 ps, 618.4 ps

The worst setup paths are those of run top-r3: the reset into the west
column (-168.6 ps at pass_through/west_valid, 42 gate enables down to
-106.3 ps), the pass-through (29 endpoints, down to -109.6 ps), the slice
reset and line_valid into the slices (-69.4 and -65.5 ps), op_valid into the
input gate copies (-37.9 ps) and group_seq's head into the drain registers
(-25.4 ps). Hold now misses worst from the configuration table into the
drain's modulus and constant registers (-33.9 ps at SS), and still on
ks_ready. VSS drop rose to 9.67% at a repeater on the spine's first row
(387.2 um, 109.08 um), whose rail reaches no M5 strap: this part of the drop
is the top grid's own fault, not sign-off's slice model, and the pending row
now says so. The scan shift simulation (17 chains, 1,601 shifts at the top;
2 chains, 2,092 shifts in the slice), the floorplan checks and the SLVT
share pass at both levels.

.. image:: top_routed_clean.png
