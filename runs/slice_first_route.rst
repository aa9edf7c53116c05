First routed slice
==================

Run slice-r1 took ``tac_slice`` from synthesis to GDS on the six-slice outline
(142.56 x 101.52 um) and ran the whole sign-off on it
(``signoff run signoff/tac_slice.toml``), at commit 6b193a6.

Placement on the new outline
----------------------------

.. list-table::
   :header-rows: 1

   * -
     - slice-p2 (120.53 x 120.96 um)
     - slice-p3 (142.56 x 101.52 um)
   * - WNS before repair
     - -43.0 ps
     - -41.7 ps
   * - TNS
     - -474 ps
     - -429 ps
   * - cells
     - 38,952
     - 39,287
   * - utilization
     - 51.8%
     - 52.4%

The worst paths stayed the Barrett quotient add, the accumulate write data
and the SRAM read data into the accumulate, and timing repair after
placement closed all of them, so no RTL change was needed. A shorter delay
target for ABC was tried first and changed nothing: the flow's ABC scripts
take no delay target, and the netlist came out identical.

Clock tree
----------

The first tree hung the SRAM clock pins (``rclk`` and ``wclk``, twelve in
all) on the nearest register leaf, up to 62 um away. They then arrived at
400 to 460 ps against about 330 ps at the registers, setup fell to -129 ps,
and hold repair on the write data made it -173 ps. The run was stopped.
Each SRAM clock pin now has its own BUFx12 on the free-running tree, chosen
by arrival: ``wclk`` at the registers' mean and ``rclk`` about 150 ps ahead,
which the read-data path needs.

.. list-table::
   :header-rows: 1

   * - at SS
     - after the tree
     - routed, sign-off extraction
   * - register insertion
     - 276 to 355 ps
     - 256 to 342 ps (mean 294)
   * - spread
     - 79 ps
     - 86 ps

Routing
-------

Global routing had no overflow (M2 40.7%, M3 30.8%, M4 18.9%, M5 8.2% used).
Detailed routing went from 7,662 violations to 0 in 27 iterations, in 21
minutes and 14.9 GB. The platform has no antenna cell and the kit no antenna
rules, so no diode was inserted.

Sign-off
--------

The run ended ``SIGNOFF FAIL tac_slice``: 22 checks passed, among them
routing, DRC (no marker beyond the stock ones), LVS, equivalence, RTL
matching, crossings, gate-level simulation of the synthesized and final
netlists, and power (72.5 mW, of which 48.4 mW in the SRAMs: an estimate, as
the SRAM model is typical only).

::

    FAIL  electrical   slew/func/SS: 161 pins over; worst clkbuf_leaf_3_accumulate_clk/A 0.1382 ns (at most 0.08)
    FAIL  slack        setup/func/SS: -0.000979 ns, select_component[0] to drain_sum[16]; 1 of 8617 endpoints
    FAIL  clocks       slew/func/TT: 115.75 ps (at most 60), tensor.d0[17]$_DFF_P_/CLK; 27 of 4055 pins over
    FAIL  ir           drop/VSS: 1.0226 % (at most 1), 7.16 mV at sram_clock_buffer_6 (104.598, 34.02)
    ERROR record       runs/signoff.csv has no row for tac_slice

The clock slews come from long leaf nets (up to 41 x 19 um with 12 loads) and
routed clock wires that are more resistive than the tree builder assumed.
The IR peak sits at an SRAM clock buffer in the row just above the SRAM
strip. Hold is +4.3 ps at FF with aged clock cells, which leaves about the
margin that flat timing at the top is expected to take. The next run
rebuilds from the clock tree with smaller leaf clusters and moves the SRAM
clock buffers off the strip's edge.

.. image:: slice_routed_first.png
