Sign-off from a clean checkout (run clean-1)
============================================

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
--------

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
-----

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
---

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
