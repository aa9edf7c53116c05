Size decision at first synthesis
================================

The slice count was chosen from the first synthesis of each level, as the
count of 8 or 6 that comes nearest to 256,000 instances in total.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - cells at synthesis
     - note
   * - ``tac_slice``
     - f585519
     - 35,135
     - flat, without ABC's adder map; 4,055 flip-flops, 27 clock gates, 6 SRAMs
   * - ``tac_top`` alone, 8 slices
     - f585519
     - 13,309
     - slices as black boxes, flip-flops still DFFHQx4
   * - ``tac_top`` alone, 6 slices
     - f585519
     - 12,782
     -

Eight slices give 8 x 35,135 + 13,309 = 294,389 cells and six give
6 x 35,135 + 12,782 = 223,592, so six come nearer to 256,000 (32,408 under
against 38,389 over). Placement confirmed the choice: a placed slice has
about 41,000 instances with taps and repair buffers, which puts eight
slices near 345,000 and six near 265,000. ``SLICES`` was set to 6 in commit
04aa7d1, and the testbench cases were regenerated at six slices.

Hierarchical synthesis was tried and gave 49,405 cells for the slice, because
a kept carry-save tree module cannot drop the constant bits of its
zero-padded rows. Flat synthesis is used.

With six slices in two rows of three, the slice outline must be a rectangle
for the die to be 2:1 (the floorplan note derives it). The first placed
slices used square outlines and are recorded for their timing only.
