Second routed slice
===================

Run slice-r2 rebuilt ``tac_slice`` from the clock tree at commit 6c20c41
(``make slice-final NUM_CORES=6``, 36 minutes from the tree to GDS) and ran
the whole sign-off on it.

The tree was built with the clock-wire resistance measured on the routed
slice-r1 (52 ohm/um and 0.15 fF/um, since leaf nets also route on M2 and M3)
in place of M5's 19 ohm/um, smaller leaf clusters, leaf nets estimated over
40 ps split by cloning their buffer, and each SRAM clock pin driven from a
buffer eight rows above the SRAM strip. Repair used 8 ps of setup and 15 ps
of hold margin.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - slice-r1
     - slice-r2
   * - setup slack, SS
     - -0.98 ps
     - +5.2 ps
   * - hold slack, worst (FF, aged clock cells)
     - +4.3 ps
     - +2.0 ps
   * - register insertion at SS, spread
     - 294 ps mean, 86 ps
     - 280 ps mean, 70 ps
   * - clock pins over 60 ps at TT (sign-off's clock check)
     - 27, worst 115.75 ps
     - 41, worst 118.55 ps
   * - pins over 80 ps at SS
     - 161, worst 138 ps
     - 170, worst 128 ps
   * - detailed-route violations, DRC, LVS
     - 0, clean, pass
     - 0, clean, pass

The run ended ``SIGNOFF FAIL tac_slice`` with 15 checks passing. Seven
checks could not read the final netlist::

    ERROR rtl   yosys exited with 1: final.v:146646: ERROR: Cannot add cell `\clock_split_0'
                because a signal with the same name was already created
    FAIL  parasitics  SS: 18 of 45536 loaded nets have no or partial parasitics: clock_split_17, ...

The clock-split step named each cloned buffer and the net it drives alike
(``clock_split_N``), which the database allows and a Verilog netlist does
not. The nets are now named ``clock_split_net_N``; the fix has not been run
yet. The same fault was met and fixed at the top.

The clock slews did not improve: the split and the wire estimate work at
the tree stage (15 of 4,862 clock pins over 50 ps there), but routing still
takes the leaf nets to 118 ps at TT. The next step is a repair of the clock
nets after detailed routing, where the real wire is known. The recorded
figures of this run were not kept as the sign-off record, since half of its
checks could not run.
