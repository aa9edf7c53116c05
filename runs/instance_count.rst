Instance count of run clean-1
=============================

Run clean-1 (``make signoff`` from a clean checkout of af7e110) placed
6 x 47,156 + 41,383 = 324,319 instances. That is 27% over the 256,000 of
the requirements and 18% over the 273,887 of the first placement
(6 x 40,982 + 27,995, runs slice-p2 and top-p1). We broke the count down by
the kind of cell and the stage that added it, to see where the growth went.

Method
------

Sign-off's ``placed_cells`` counts the core cells and the tie cells of the
final database (the ``placement`` check's survey lists every instance with
its master). It leaves out the tap cells, fillers, decaps and blocks:

.. code-block:: text

   tac_slice  CORE 46770  CORE_TIEHIGH 384  CORE_TIELOW 2   -> placed_cells 47156
              CORE_WELLTAP 2062  CORE_SPACER 51340  BLOCK 6 (SRAMs)
   tac_top    CORE 41343  CORE_TIEHIGH 9  CORE_TIELOW 31    -> placed_cells 41383
              CORE_WELLTAP 7673  CORE_SPACER 94389  BLOCK 6 (slices)

We read each stage's database of run clean-1 (synthesis, floorplan, tap
cells, the placement steps, clock tree, global and detailed routing, fill,
the slice's ECO stage and the final database) in OpenROAD on one thread,
from copies, with a short script in a scratch folder that is not kept. It
counted the instances by master class and by the origin that the name
shows: synthesis names (``_1234_`` and register names), the resizer's
prefixes (``place``, ``wire``, ``load_slew``, ``max_cap``, ``rebuffer``,
``split``, ``clone``, ``hold``, ``input``, ``output``), the tree builder's
(``clkbuf``, ``delaybuf``, ``clkload``) and the flow's own (``clock_pad``,
``clock_*_buffer``, ``gate_copy``, ``clock_split``, ``sram_clock_*``, the
scan-enable tree's ``*_tree_*_buffer``). At the final stage the tally gives
sign-off's count exactly at both levels. The logs' own totals do not serve,
because the hold repair prints only its last pass (``Inserted 169 hold
buffers`` at the top, against 4,158 in the database).

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - kind
     - instances
     - added
   * - logic from synthesis, combinational
     - 29,594
     - synthesis gave 31,105, and placement removed its 1,511 buffers
   * - flip-flops, all scan
     - 4,055
     - synthesis, swapped for scan flip-flops at the floorplan
   * - clock gates
     - 27
     - synthesis
   * - tie cells
     - 386
     - floorplan, 384 of them for SRAM pins held high
   * - port buffers
     - 206
     - global placement
   * - design repair in global placement (slew, capacitance)
     - 4,857
     - global placement, timing-driven, which keeps its repair
   * - design repair after placement, after global routing and in the ECO stage
     - 2,408
     - 79, 2,313 and 16
   * - clock tree
     - 845
     - tree builder 518 (24 delay buffers among them), dummy loads 199, split leaf drivers 104, SRAM clock feeds 24
   * - hold repair
     - 4,650
     - 4,364 after the tree, 286 after global routing
   * - setup repair (rebuffer, split, clone)
     - 128
     - 67 after the tree, 59 after global routing, 2 in the ECO stage
   * - placed, as sign-off counts
     - 47,156
     -

Not counted: 2,062 tap cells, 24,682 fillers, 26,658 decaps and the six
SRAMs.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - kind
     - instances
     - added
   * - logic from synthesis, combinational
     - 11,214
     - synthesis gave 11,226, 991 of them buffers at the units' boundaries
   * - flip-flops
     - 6,453
     - synthesis, 6,447 of them swapped for scan flip-flops at the floorplan and 6 asynchronous synchronizer stages left plain
   * - clock gates
     - 76
     - synthesis
   * - tie cells
     - 40
     - floorplan
   * - port buffers
     - 2,061
     - before global placement, one for each signal port
   * - scan-enable tree
     - 300
     - before design repair
   * - long-wire repeaters and design repair at placement
     - 15,482
     - 9,471 against 200 ps, 3,300 against 80 ps, 2,711 against 80 ps after the repeaters were moved off the slices
   * - clock tree
     - 1,598
     - trunk 28, tree builder 726, register-group pads 421, west column gate copies 84, dummy loads 339
   * - hold repair
     - 4,158
     - after the tree
   * - setup repair
     - 1
     - after the tree
   * - placed, as sign-off counts
     - 41,383
     -

Not counted: 7,673 tap cells, 20,393 fillers, 73,996 decaps and the six
slices.

The block
---------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - kind
     - six slices
     - top
     - block
     - share
   * - logic from synthesis (with flip-flops and clock gates)
     - 202,056
     - 17,743
     - 219,799
     - 67.8%
   * - design repair and long-wire repeaters
     - 43,590
     - 15,482
     - 59,072
     - 18.2%
   * - hold repair
     - 27,900
     - 4,158
     - 32,058
     - 9.9%
   * - clock trees
     - 5,070
     - 1,598
     - 6,668
     - 2.1%
   * - port buffers and scan-enable tree
     - 1,236
     - 2,361
     - 3,597
     - 1.1%
   * - tie cells
     - 2,316
     - 40
     - 2,356
     - 0.7%
   * - setup repair
     - 768
     - 1
     - 769
     - 0.2%
   * - placed
     - 282,936
     - 41,383
     - 324,319
     -

What dominates
--------------

The 256,000 of the requirements is their estimate of logic at eight slices
(8 x 30,000 + 16,000). At six slices the same estimates give 196,000, and
synthesis gave 219,799 (a slice 33,676 against 30,000, the top 17,743 with
979 buffers of its own against 16,000). Everything else, 104,520 instances or 32% of the count, comes from
physical design, which the estimate left out:

- Design repair for the 80 ps transition limit of the long-life grade adds
  7,265 buffers to each slice, a fifth of its logic. In the top the repeaters
  of the long buses (operand fan-out, pass-through, results and drain
  control, repeated at each channel crossing) are 15,482, nearly as many as
  its logic.
- Hold repair adds 4,650 buffers to each slice and 4,158 to the top. We
  followed each hold buffer's chain of buffers to the pins that it ends on.
  In a slice 1,224 end only on scan inputs and 1,319 on nets that reach a
  scan input and logic. In the top 1,467 end only on scan inputs and 2,403
  on both. The shift paths from one flip-flop to the next thus take 26% of
  the hold buffers in a slice and 35% in the top, and share their nets with
  logic in a further 28% and 58%.
- The clock trees, with the top's padding of register groups, are 2%.

The choice of six slices rested on synthesis (6 x 35,135 + 12,782 = 223,592
cells, nearest to 256,000), and the size decision already expected about
265,000 after placement.

Against the first placement, each slice grew by 6,174 instances and the top
by 13,388. Slice-p2's 40,982 include the slice's tap cells, and clean-1's
slice at detailed placement had 41,276 with them, much the same. After
placement the tree, hold and setup repair and the repair after global
routing and in the ECO stage add 7,942, and sign-off's count leaves out the
2,062 tap cells. In the top the repeaters grew from about 6,400 in run top-p1
to 15,482. The die is wider since then, the pass-through runs in bands and a
repair pass follows the move off the slices, but we have not traced the
growth to these causes. The clock tree, the scan-enable tree and the 4,158
hold buffers came after top-p1. Top-p1's record does not say whether its 27,995 include the tap cells,
so the top's growth cannot be split exactly. Counted with the tap cells, as
slice-p2 was, run clean-1 has 344,364 instances.

Not done: no other run was broken down this way, and no trial was made to
reduce any of these counts.
