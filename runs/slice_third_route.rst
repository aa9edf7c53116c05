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

ECO stage
---------

Both misses are taken up on the routed database by a scripted stage
(``eco.tcl``, between routing and finishing), which extracts the block,
repeats the design repair on those parasitics and routes the changed nets
again.

- Run slice-s4e kept the other nets' wires and routed the changed ones in
  place. The router took up every net again over the kept wires and stood at
  745,000 violations in its first pass, so it was stopped. The stage now
  removes every signal wire and routes the whole block from the incremental
  guides.
- Rerun so, slice-s4e read -150.0 ps of setup in sign-off. The session had
  none of the flow's stage settings, so the repair put HB1xp67 delay cells on
  long wires (137 ps a stage), and the stage had also moved 16 port
  registers to other leaf nets by the arrivals of the old routes, which made
  ``select_component[0]`` launch 60 ps late. The stage now sets the flow's
  excluded cells, and the register move was taken out.
- Run slice-s4f, with those two changes:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - slice-s4
     - slice-s4f
   * - setup slack, SS
     - +0.9 ps
     - -37.2 ps, 14 endpoints
   * - hold slack, worst
     - +8.2 ps
     - +8.9 ps
   * - data pins over 80 ps at SS
     - 68, worst 151 ps
     - 15, worst 126.9 ps
   * - ``beat_first[4]`` from the mean
     - 53.1 ps
     - 53.3 ps
   * - routing violations, DRC, LVS
     - 0, clean, pass
     - 0, clean, pass

The design repair inserted 26 buffers on 29 nets. The reroute that follows
it moves every wire, and the new routes cost setup on paths from the
sequencer's registers into the accumulate logic:

.. code-block:: text

   setup/func/SS fail -0.037167 ns, beat_bank[8]$_SDFF_PP0_/QN to
   accumulate[2].low_total[29]$_DFF_P_/D; 14 of 8617 endpoints miss

Run slice-s4g ended the stage with a setup repair by threshold-voltage
swaps alone, on a second extraction, meant to keep every cell's outline and
wire. Sign-off then read setup +15.2 ps and hold +8.9 ps, but the layout
was broken: 264 nets open, 12,574 V1 enclosure and 772 M3 corner-spacing
markers, and seven database wires missing from the GDS.

.. code-block:: text

   routing opens fail 264 of 47717 signal nets open: net25387 (_32221_/A on M1
     at 39.123 37.665 um does not reach _32230_/A), ...
   drc rule/V1.M2.EN.2 fail 12574 of 'enclosure of V1 by M2 on one side : 5nm'

The global router was still attached to the session, and a swap calls back
into it (a fresh session crashed in ``grt::GlobalRouter::addDirtyNet`` from
``dbInst::swapMaster`` when tried on its own); the damage was not traced
further. The step was taken out again, so the slice stands at slice-s4f,
whose figures are recorded in ``runs/signoff.csv``. The setup miss and the
slews left by the reroute are open.
