Slice ECO setup (runs slice-s5a, slice-s5)
==========================================

The ECO stage repairs slews on the routed slice's extraction and then routes
the whole block again from its incremental guides. In run slice-s4f the
reroute took setup from +0.9 ps to -37.2 ps on 14 endpoints, all of them in
the accumulate adders behind ``beat_bank``.

Margin before the reroute
-------------------------

Run slice-s5a repeated the ECO stage on the routed database of slice-s4h
with a setup repair between the design repair and the reroute, at a margin
of 40 ps (``ECO_SETUP_MARGIN``)::

    [INFO RSZ-0094] Found 158 endpoints with setup violations.
        final |       0 |     212 |        0 |      2 |    57 |    +0.0% |   40.048 |        0.0 |        0.0 |      0 | entry_gate.gate/ENA

After the reroute sign-off read -7.2 ps at SS on one endpoint
(``beat_bank[8]`` to ``accumulate[2].low_total[29]``): the reroute still cost
that path 47 ps.

Swaps in place
--------------

A timing repair after the reroute with the global router attached had left
264 nets open in run slice-s4g. The last misses are therefore mended by
swapping the cells on each failing path to their SLVT variant with
``swapMaster``, which keeps every wire: the variants differ only in the
implant. The extraction that the swaps need drops the router's patches, and
a first attempt that wrote the database after it failed sign-off's routing
check (15,933 Min_Area markers on M2). The ECO stage therefore writes the
database before it extracts, and ``eco_swap.tcl`` reads that database with
the stored parasitics::

    [INFO FLW-0965] 10 cells swapped to SLVT, worst setup slack 2.3 ps.

Sign-off of the swapped database (timing and routing groups): setup +2.3 ps
at SS and hold +6.5 ps at FF with aged clock cells, in every mode; routing
passes (0 markers, no opens or
shorts). The 16 slew pins over 80 ps at SS (worst 123.3 ps on ``_60885_/C``)
and ``beat_first[4]`` (53.0 ps from the mean) stay open; nine of the slew
pins are on clock nets below the accumulate and difference gates.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - endpoints missing
     - hold at FF (ps)
     - slew pins over 80 ps at SS
   * - slice-s4f (ECO without margin)
     - -37.2
     - 14
     - +8.9
     - 15
   * - slice-s5a, 40 ps margin
     - -7.2
     - 1
     - +8.8
     - 16
   * - slice-s5a with the swaps
     - +2.3
     - 0
     - +6.5
     - 16

Run slice-s5 is the same stage from the committed scripts, by ``make
slice-final``.
