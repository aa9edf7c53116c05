Third routed slice
==================

Runs slice-s3 and slice-s4 rebuilt ``tac_slice`` from its clock tree at
commit e1457a4 (``make slice-final NUM_CORES=8``), to mend the clock slews of
run slice-r2, and slice-s4 ran the whole sign-off.

Leaf clock nets
---------------

In run slice-r2 the worst clock pins (118.6 ps at TT against the 60 ps of
sign-off's clock check) sat on one leaf net of ``tensor.difference_clk``. Its
buffer stood by one register, 30 um from the other seven:

.. code-block:: text

   clknet_4_7__leaf_tensor.difference_clk  BUFx12 at (57.4, 11.1)
     tensor.d0[16] at (26.5, 17.0)  ...  tensor.d0[35] at (57.4, 15.4)
   SPEF: 4,076 ohm, 19.8 fF

The estimate at the tree stage put the net under the 40 ps split threshold,
so it was not split. The split now also takes a net that has a load more than
16 um from its buffer.

Run slice-s3 applied that rule to every level of the tree and split 196 nets.
At the tree stage setup closed (+8.2 ps after repair), but global routing
read the trunks differently from the placement estimate, and free and gated
branches drifted 70 ps apart:

.. code-block:: text

   CTS estimate   worst slack max -13.24   min -19.53
   GRT estimate   worst slack max -127.74  min -19.01
   launch  ... clock_split_195 -> clock_split_191 -> ... 11 buffers, 408.6 ps
   capture ... 4 buffers, drain_sum_gate, 3 buffers, 336.3 ps (next edge)

The run was stopped after global routing. In slice-s4 the distance rule
applies to leaf nets only (registers and gates as loads): 109 nets were
split, and setup and hold held through global routing (+8.0 ps and +15.0 ps
with the flow's margins).

Sign-off of slice-s4
--------------------

``signoff run signoff/tac_slice.toml`` took 5 minutes 48 seconds.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r2
     - slice-s4
   * - setup slack, SS
     - +5.2 ps
     - +0.9 ps
   * - hold slack, worst (FF, aged clock cells)
     - +2.0 ps
     - +8.2 ps
   * - clock pin slew at TT (limit 60 ps)
     - 118.6 ps, 41 pins over
     - 32.7 ps, none over
   * - data pins over 80 ps at SS
     - 170, worst 128 ps
     - 68, worst 151 ps
   * - port registers off the mean (limit 45.5 ps)
     - --
     - 1, 53.1 ps
   * - IR drop
     - not read
     - 0.43% (VDD), 0.42% (VSS)
   * - power, sustained workload at TT (estimate)
     - not read
     - 74.1 mW
   * - routing, DRC, LVS, equivalence, crossings, gate-level simulation
     - routing, DRC, LVS
     - all pass

The split nets now have names of their own (``clock_split_net_N``), so every
check could read the netlist. The data slews are long nets that the detailed
router took around the SRAM strip, for example a BUFx6f at (84.5, 1.9)
driving eleven gates 22 um away. The one port register off the mean is
``beat_first[4]``, which a split left alone on its own leaf buffer.

Both are mended on the routed database by a scripted ECO stage (``eco.tcl``,
between routing and finishing): design repair on extracted parasitics, and
registers on port paths more than 90% of the window from the mean moved to
the leaf net of their own clock root that arrives nearest it. Its first
attempt kept the other nets' wires and routed the changed ones in place; the
router took up every net again over them and stood at 745,000 violations in
its first pass, so it was stopped. The stage now routes the whole block again
from the incremental guides.
