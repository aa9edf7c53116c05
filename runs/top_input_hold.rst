Input hold at the top
=====================

Run top-c2 took the placed top of run top-c1 through its clock tree again in
a scratch work area, stopped before timing repair, and counted the hold
misses by the kind of their start and end points. Figures are at SS and FF
with the flow's derates (1.113 late, 0.95 early), before any hold buffer.

.. code-block:: text

   PROBE slow port->reg:  1232  -126.2  pt_in_data[290] -> pass_through/west_data[290]/D
   PROBE slow reg->reg:   1637   -60.2  configuration/.../constants[45] -> group_seq/drain_q[8]/SI
   PROBE slow slice->reg:   44    -9.5  slice[5]/out_residue[20] -> result_out/res_data[160]/D
   PROBE fast port->reg:  1235   -89.0

The input misses are the 0 ps minimum input delay from the mean clock
arrival against a capture clock some 500 ps deep: the reference register's
arrival takes the early derate and the input register's the late one. All but
about a dozen of the inputs end in the west column, behind two clock gates
(``operand_in/input_gate``, 738 registers, and ``pass_through/west_gate``,
532), whose own trees took four buffer levels, 188 ps at SS.

Steps
-----

Each step was judged on the same placed top before hold repair.

.. list-table::
   :header-rows: 1

   * - step
     - west registers at SS
     - inputs, worst at SS
     - inputs, worst at FF
   * - as in top-c1
     - 513 to 544 ps
     - -126.2 ps
     - -89.0 ps
   * - gates copied, 48 registers each, tree below each copy, padded to the latest west group
     - 456 to 472 ps
     - -120.2 ps
     - -84.6 ps
   * - the same, with a feed of their own from the tap (3 buffers)
     - 456 to 472 ps
     - -52.9 ps
     - -42.0 ps
   * - not padded, 24 registers each
     - 444 to 461 ps
     - -48.4 ps
     - -49.5 ps
   * - ICGx4 copies driving their registers directly, 24 each
     - 413 to 433 ps
     - -21.6 ps
     - -30.9 ps

The tree builder put the copied gates three and four levels below their root,
so the copies got a feed of their own: a root in the column at the spine,
driven from the nearest tap, and a buffer for each stretch of the column.
With their registers hung directly on an ICGx4, the west column runs about
100 ps ahead of the mean (517 ps). The rest of the inputs, in the east column
(``res_credit``, ``ks_ready``), keep about 100 ps of hold to mend, which fits
there.

Two limits of the last step showed in the clock slews at SS: 97 ps at the
gates' clock pins, with 27 gates on a feed, and 82 ps at registers behind an
ICGx4 with 24 of them. The routed run therefore uses at most 16 registers a
copy and one feed for each 25 um of the column.

Hold repair and the column
--------------------------

With the last step, hold repair inserted 5,615 cells (540 um2), 2,288 of them
in the west column, and legalization moved cells up to 41.5 um (placed wire
length +13%); setup then read -102 ps. The column stood at 87% in most
20 um stretches, and global routing ran all 30 of its extra iterations
against overflow next to it:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:acc_data[264] net:op_data[156] ... net:pt_in_data[22] ...
     comment: capacity:0 usage:11 overflow:11
     bbox = (13.68, 217.17) - (14.25, 217.74)

The west column is therefore 20 um wide from run top-r1 on. The die grows to
487.73 um, and the spine takes the height that keeps it 2:1.
