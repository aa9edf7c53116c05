Top, third route (run top-r3)
=============================

Where run top-r2b's routing stalled
-----------------------------------

Run top-r2b's detailed routing still had 493 violations after six passes.
Its report after the sixth pass put 353 of them in one 20 x 10 um window of
the spine (x 260 to 280 um, y 120 to 130 um) and 123 more around it, 476 in
40 x 20 um, on M2 to M4 between nets of the configuration table, its entry
clocks and the pass-through repeaters::

    violation type: Short
        srcs: net:configuration/_02405_ net:clknet_0_configuration\/table_entry\[24\].entry_clk
        bbox = (264.8740, 123.4620) - (265.0190, 123.4800) on Layer M2

Global placement had spread the spine's cells exactly to its target density
of 0.55 around the configuration table, and every later stage added cells
there. Cell area in 10 um slices of the spine's 27 um height, at the
densest slice:

.. list-table::
   :header-rows: 1

   * - placement density
     - global placement
     - after design repair
     - after the tree and its pads
   * - 0.55 (top-r2)
     - 54%
     - 65%
     - 82%
   * - 0.40 (top-r3)
     - 39%
     - 50%
     - 65%

The spine holds 1,956 um2 of cells on 12,177 um2, so the lower target only
spreads the table along it. ``PLACE_DENSITY`` is 0.40 from commit 7073af9.
The flow also runs on twelve threads now (``TOP_CORES``), since the first
pass of detailed routing uses them all.

Run top-r3
----------

``make top-final`` from synthesis at commit 7073af9, on the slice views of
run slice-s5 (twelve threads).

.. list-table::
   :header-rows: 1

   * - after the tree (placement parasitics)
     - setup (ps)
     - hold (ps)
   * - top-r2
     - -15.5
     - -23.0
   * - top-r3
     - -3.6
     - -33.4

Global routing ended without overflow in 4 min 22 s, with 829,878 um of wire
(top-r2: 845,765 um). Detailed routing, by violations after each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - top-r1 (8 threads)
     - 15,835
     - 3,436
     - 2,609
     - 241
     - 76
     - 20
   * - top-r2b (8 threads)
     - 19,853
     - 6,440
     - 5,568
     - 1,449
     - 702
     - 493
   * - top-r3 (12 threads)
     - 13,224
     - 2,793
     - 1,922
     - 151
     - 82
     - 24
   * - top-r3, time of the pass (min)
     - 23
     - 29
     - 24
     - 15
     - 10
     - 26

Three more passes left 31, 8 and no violations, and detailed routing took
2 h 35 min in all (top-r1: 2 h 50 min on eight threads). The first four
passes keep every thread busy. From the fifth on, a pass waits mostly for a
few areas that one thread routes (26, 6, 4 and 18 min), so more threads no
longer help there. The whole flow, synthesis to GDS, took 2 h 55 min.

.. image:: top_routed_third.png

Repair after global routing without the tree's rules (run top-r3x)
------------------------------------------------------------------

Run top-r2's repair after global routing stopped with GRT-0183 on a clock
net of the configuration table. Run top-r3x repeats that stage on the tree
of top-r3, in a folder of its own on three threads, with the non-default
rules taken off the 160 clock nets that carried one before the global route.
It ran to its end without the fault:

.. list-table::
   :header-rows: 1

   * - step (global-route parasitics)
     - time
     - result
   * - design repair
     - 91 min
     - 4,848 buffers on 2,668 nets over the slew limit
   * - timing repair, setup
     - 51 min (with hold)
     - -342.5 to -113.3 ps on 108 endpoints (``slice[0].slice_unit/acc_valid``); 1,742 buffers removed, 1,470 cells resized (1,223 of them to a faster threshold voltage)
   * - timing repair, hold
     -
     - 7 buffers, -3.5 ps left (``ks_queue/read_pointer[3]``)

The stage took 2 h 38 min, 91 min of it in the design repair. On top-r3's
own global routes the estimate reads -177.6 ps and 5,266 slew pins, close to
sign-off on the extraction (-210.3 ps and 5,278 pins), so the repair answers
real misses; one long M6 hop read twice its extracted capacitance in the
record of the second route, but the estimate is not pessimistic over the
whole top. Its database was not routed further, and the committed flow still
skips the repair.

Sign-off of run top-r3
----------------------

``make signoff`` at commit 7073af9 in the build folder of runs slice-s5 and
top-r3, whose stages were all current, so it rebuilt nothing and ran the
sign-off command on both levels and the project's own checks. The slice
ended OPEN as in slice-s5 (25 checks pass, now with its record). The top
ended FAIL with 24 checks passed, only because nothing failed any more under
the pending row for the four LVS shorts, which is removed; the shorts along
the slice's south edge are gone with the widened abstract. Against run
top-r1:

.. list-table::
   :header-rows: 1

   * - item (SS unless stated)
     - top-r1
     - top-r3
   * - setup, worst
     - -461.9 ps, 456 endpoints
     - -210.3 ps, 204 endpoints
   * - hold, worst at SS / at FF with aged clock cells
     - -22.7 / -60.3 ps (795 endpoints)
     - -53.8 / -48.3 ps (78 endpoints)
   * - pins over the 80 ps slew limit
     - 5,743, worst 1.158 ns
     - 5,278, worst 762.8 ps
   * - port registers off the mean by more than 45.5 ps
     - 443 of 753
     - 737 of 752 (80.1 ps)
   * - IR drop, VDD / VSS (one node a slice)
     - 5.79 / 6.41%
     - 5.79 / 6.32%
   * - DRC, routing, LVS shorts
     - pass, pass, 4
     - pass, pass, 0
   * - power on the sustained workload (estimate)
     - 467.3 mW
     - 466.4 mW

The 204 setup misses fall into a few groups (own report on the final
database and its SPEF, functional constraints at SS):

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ps)
   * - reset synchronizer in the spine, to ``pass_through/west_valid``
     - 1
     - -210.3
   * - ``pass_through/west_data``, to ``pass_through/pt_out_data``
     - 38
     - -191.3
   * - reset synchronizer, to the enables of the west column's gates and their copies
     - 78
     - -125.4
   * - ``slice_reset_stage``, to the slices' ``rst``
     - 2
     - -75.9
   * - ``group_seq/acc_valid``, to a slice
     - 1
     - -45.1
   * - ``group_seq/head``, to ``drain_q`` and ``drain_mu``
     - 59
     - -43.2
   * - ``pt_in_valid``, to the west gate's copies
     - 18
     - -27.6
   * - seven more paths
     - 7
     - -28.3 to -2.3

The first and third groups start at the spine's padded clock (589 ps) and
end in the west column, which is left as built and clocked at 241 to 363 ps
for the input hold, so they lose some 250 to 350 ps to skew before their
wires. The pass-through loses 137 ps in a hold buffer (``HB4xp67``) that the
tree stage put on the shared net right after ``west_data``, ahead of the
split to the scan chain's next register. The worst slews sit on the scan
enable pins of the west column's gate copies: the tree stage makes the
copies and joins them to the scan enable net after its tree was built, so
130 pins hang on it unbuffered (762.8 ps). Most of the rest are long nets
that the design repair at placement judged with M6 resistance and the
router laid partly lower, which the repair after global routing of run
top-r3x (2,668 nets) would have caught.

A second full run of the top's sign-off with ``--record`` (its own output
folder) wrote the top's figures to ``runs/signoff.csv`` and otherwise
matched the first.

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - top-r1
     - top-r3
   * - floorplan, pins, layers (``make top-check``)
     - pass
     - pass
   * - scan shift through every chain
     - pass
     - pass, 17 chains, 1,601 shifts
   * - SLVT share
     - 5.55% (globally routed)
     - 5.40% of 41,327 cells
   * - clock pins over 50 ps at SS
     - 364, worst 104.0 ps
     - 473, worst 173.9 ps (``group_seq/constant_gate``)
   * - trunk nets off M6 and M7
     - 13 of 13
     - 11 of 13
   * - flat timing, setup at SS (top / into the slices)
     - -462.2 / -456.6 ps
     - -213.2 / -186.4 ps
   * - flat timing, hold at SS / FF aged
     - -60.9 / -60.7 ps
     - -79.1 / -59.4 ps
   * - latest register from ``clk`` at SS
     - 678.4 ps
     - 618.4 ps
   * - skew across the slices' means
     - 79.0 ps
     - 57.2 ps
   * - IR drop with the slice current spread, VDD / VSS
     - 3.12 / 6.45%
     - 2.08 / 5.29%
   * - four-state reset simulation
     - pass
     - pass

``make views`` then wrote both levels' views from the same databases and its
view checks passed. Neither target has run from a clean checkout, which
would take the slice and the top flow again (about four hours).

Slew repair before global routing (runs top-r3c and top-r3d)
------------------------------------------------------------

Since placement, the repeaters have left the slices for the channels and the
west column's gate copies have joined the enable and scan enable nets of
their gates, and no later stage judges slews. Run top-r3c repeats the tree
stage of top-r3 with a design repair ahead of its timing repair (2,158
buffers on 1,352 nets), and routes it globally. Pins over 80 ps at SS, own
report on each database, and worst slack with the functional constraints:

.. list-table::
   :header-rows: 1

   * - run
     - slews, placement estimate
     - slews, global-route estimate
     - setup, global route
     - hold, global route
   * - top-r3
     - 1,804 (worst 315.6 ps)
     - 5,266 (worst 764.7 ps)
     - -177.6 ps
     - -57.3 ps
   * - top-r3c
     - 172 (worst 142.3 ps)
     - 5,085 (worst 468.0 ps)
     - -252.5 ps
     - -26.7 ps
   * - top-r3d
     - --
     - 3,920 (worst 500.4 ps)
     - -325.1 ps
     - -37.1 ps

The global-route estimate of top-r3 comes within 12 pins of sign-off's
count on the extraction (5,278), while the placement estimate, which takes
M6 and M7 for every signal wire, sees a third of them. A repair on that
estimate therefore mends little, and it cost setup here; it was not kept.

Run top-r3d instead gives the placement estimate the mean of M2 to M6 (26.8
ohm/um, against 25.1 for the layer use of top-r3's global routes and 11.9
for M6 alone) from the design repair after global placement on. The repairs
then added 10,457 and 3,378 buffers at placement (9,440 and 3,329 in
top-r3), the tree stage's timing repair ran from -306.3 ps on 530 endpoints
to -91.9 ps and left 4,065 hold buffers (127 in top-r3), and the global
routes read fewer slews but 148 ps more setup miss. It was not kept either.
The slews are left to a repair on global routes or on the extraction.

Next
----

- Carry the reset to the west column and to the slices so that it does not
  cross from the padded spine to the early west column in one cycle, and
  keep the tree stage's hold buffers off the pass-through's shared net.
- Put the repair after global routing back with the tree's non-default rules
  taken off (run top-r3x), or repair on the extraction in an ECO stage as the
  slice does; either costs about as much as one more detailed route, and
  either also reaches the scan enable of the west column's gate copies.
- Balance the east column's clock to the port mean, and hold the trunk to M6
  and M7.
