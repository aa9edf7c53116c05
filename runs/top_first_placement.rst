First placed top
================

Run top-p1 placed ``tac_top`` with six slices of 142.56 x 101.52 um on a
479.52 x 239.76 um die, against slice views (LEF and Liberty) written from
the slice's placed database, one corner a session. Timing is at SS with
ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold at SS (ps)
   * - placed
     - -53.2
     - -1,072.7
     - +8.3
   * - after timing repair
     - -1.66
     - -1.66
     - +17.4

The worst paths after placement all ran from the drain queue's head through
the 32-entry limb-table read to the drain constants in the spine
(``group_seq/head[0]`` to ``group_seq/drain_mu[*]``, -53 to -46 ps); after
repair only ``drain_mu[13]`` is left at -1.66 ps.

Three problems were found and fixed on the way:

- Design repair overestimated the slew of long wires about 2.5 times and put
  a BUFx6f every 36 um, 23,000 repeaters in all. Long wires are now repaired
  first against 200 ps and then against the 80 ps limit, with M6 and M7
  resistance in the estimate and no buffer weaker than BUFx6f: about 6,400
  repeaters.
- The slice's timing model, taken before its clock tree, gave the clock pin
  1.75 ns of insertion, so every slice output looked 1.56 ns late. Those two
  arcs are dropped until the slice has a routed view.
- ``pt_in_valid`` to the first pass-through clock gate was -141 ps, because
  the gate's enable logic had been placed in the spine. It now joins the west
  column.

Open after this run: about 1,390 pins over the 80 ps transition limit
(median 84 ps), the top's own scan chains, the clock tree, and the hold
buffers that were inserted with ideal clocks.

.. image:: top_placed_first.png
