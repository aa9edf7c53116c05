First routed top
================

Run top-r1 took ``tac_top`` from synthesis at commit 5f1c065
(``make top-final TOP_CORES=8``), with the slice views of run slice-s4, the
20 um west column and the west column's own clock.

Floorplan and tree
------------------

The die is 487.73 x 244.08 um (1.998, within one grid step of 2:1). With the
wider die, the channel nearest its centre is the first one, so the clock
enters there and the trunk root stands at (169.64, 241.04) um.

.. code-block:: text

   [INFO FLW-0973] West column gates: 115 copies of ICGx4_ASAP7_75t_R, each driving at most 16 registers.
   [INFO FLW-0974] West column gates: 118 gates on 8 feeds from tap 0.
   [INFO FLW-0981] clk: 98 register groups padded to 560.6 ps, 120 of the west column left as built.
   clk registers: 6151, insertion 292.3 to 621.8 ps, mean 507.7 ps
   slices: clk pins 199.5 to 232.3 ps, skew across slices 32.8 ps, slice registers up to 483.0 ps
   worst slack max -52.57
   worst slack min -5.97

Figures are at SS with the flow's derates and placement parasitics. The
skew across the slices is within its 100 ps, but the latest register group
came to 560.6 ps before padding, and the padding's 26 ps steps took some
registers to 621.8 ps, over the 600 ps budget (top-c1, with the clock at
the second channel, padded to 520.2 ps). Which groups set the higher target
has not been read yet.

Routing
-------

Global routing ran 22 of its 30 extra passes and ended without overflow:

.. code-block:: text

   M2   861971   357384   41.46%   0 / 0 / 0
   M4   847555   283342   33.43%   0 / 0 / 0
   M6  1277210   292246   22.88%   0 / 0 / 0
   Total wirelength: 871433 um, routed nets: 42017

The repair after global routing was stopped in a first attempt: its design
repair went through a thousand nets a minute on the top's long buses, which
would have taken some 40 minutes before timing repair started. It is skipped
now (``SKIP_INCREMENTAL_REPAIR``), and the routed top is to be repaired on
its extraction.

Detailed routing, 8 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 15,835
     - 25
   * - 1
     - 3,436
     - 40
   * - 2
     - 2,609
     - 21
   * - 3
     - 241
     - 13
   * - 4 to 7
     - 76, 20, 9, 9
     - 20 together

The last nine, beside the west column's edge near (12.2, 195) um and in
the spine near (260.5, 124.0) um (metal spacing and shorts on M2 and M3),
cleared in the first stubborn-tile pass: the router ended with no
violation. Global routing, detailed routing and finishing took 195 minutes
on 8 threads.

.. image:: top_routed_first.png

Sign-off
--------

``signoff run signoff/tac_top.toml`` ran on the routed top with every group
but DRC and LVS (about 7 minutes). Those two were left out because the top's
GDS had merged the slice GDS of run slice-s4g, whose routing was broken.
Sign-off read the slices through the views of run slice-s4.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, coverage, mutants, gate-level simulation, equivalence, RTL, crossings
     - pass
   * - routing (router violations, opens, layers), placement, grid, power
     - pass; 467.3 mW at TT on the workload, 444.1 mW of it in the slices (estimate)
   * - setup, SS
     - -461.9 ps, 456 endpoints, worst ``pass_through/west_data[148]`` to ``pt_out_data[148]``
   * - hold, SS and FF with aged clock cells
     - -22.7 ps (``ks_ready``) and -60.3 ps (795 endpoints in the spine)
   * - transition
     - 5,743 pins over 80 ps at SS, worst 1.158 ns on the pass-through's repeaters
   * - clocks
     - tree and clock slew pass (44.0 ps at TT); 443 of 753 port registers over 45.5 ps from the mean
   * - IR drop from the bump map
     - 5.79% (VDD), 6.41% (VSS), limit 2.0%
   * - structure
     - the 26 reserved bits of ``ks_data`` were driven low but not listed; now listed, and the check passes
   * - levels
     - the slice's sign-off is FAIL

The setup and transition misses are on the pass-through bus, which crosses
the die west to east; without the repair after global routing its long nets
were left with the repeaters of placement. The project's own checks on the
routed top: the clock-transition report has 364 pins over 50 ps at SS (worst
104.0 ps at the arm buffers' inputs), and the trunk-layer check fails on all
13 trunk nets, which the flow routes on M4 to M7. The floorplan, SLVT (5.55%)
and scan shift checks passed on the globally routed database. Flat timing has not run, since the slice's
results were being rebuilt.

DRC, LVS and flat timing
------------------------

Once the slice was rebuilt to its run slice-s4f state (run slice-s4h, whose
sign-off reproduced slice-s4f's figures and ended OPEN, every miss listed),
the top's GDS was merged with it again and sign-off's DRC and LVS ran on it
(15 minutes):

- DRC: no marker beyond a stock block's on the 245 of 1,225 windows that
  the deck ran on.
- LVS (traced metal and vias, the slices by their pins): 1,896 n-wells reach
  no tap, and 4 shorts where pass-through nets meet the inside of slices 1
  to 4.

Flat timing (``make flat-timing``, the top's netlist and SPEF with each
slice's, 9 sessions of about 6 minutes, 3 at a time):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup (ps)
     - hold (ps)
     - inside the slices, setup / hold (ps)
   * - SS func
     - -462.2 (805 endpoints)
     - -60.9 (77)
     - -456.6 / +23.9
   * - FF func
     - -91.8 (24)
     - -47.7 (689)
     - +15.7 / -2.7
   * - FF func_aged
     - -99.4 (26)
     - -60.7 (1,060)
     - +3.0 / -18.8

The worst path into a slice is ``group_seq/acc_bank`` to
``slice[0].slice_unit/beat_bank[2]``, a control register that fans out to
every slice over the unrepaired top. Inside slice[2] hold is 18.8 ps short
at FF with aged clock cells, where the slice alone keeps +8.9 ps. The latest
register is 678.4 ps from the ``clk`` port at SS, over the 600 ps budget:
the slices of the third column arrive about 80 ps after the others (register
means 583.5 and 585.2 ps against 506.1 to 521.0 ps), and the skew across the
slices is 79.0 ps, within its 100 ps. Flat, ``at_mean_arrival`` takes the
slices' registers into the mean (491.9 ps at SS against the top's own
504.5 ps).
