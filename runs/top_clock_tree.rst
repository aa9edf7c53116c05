Top clock tree and input hold
=============================

Run top-c1 stitched the top's scan chains, built its clock tree and repaired
timing after it, with slice views (LEF and Liberty, one corner a session)
written from the routed slice of run slice-r1. Figures are at SS with the
flow's derates (1.113 late, 0.95 early).

Scan and tree
-------------

- 6,447 top flip-flops were swapped for scan flip-flops; the six
  asynchronous stages of the reset synchronizers stay plain. Four ``clk``
  chains of 1,536 and 1,537 flip-flops and one ``ring_clk`` chain of 300;
  none ends on a synchronizer. ``make scan-top`` passes on the database.
- The trunk starts at a root buffer by the ``clk`` pin, runs down channel 2
  to a branch buffer in the spine and along three arms of three buffers to
  the column taps. Each tap drives the clock pins of its two slices, one root
  for the free registers and one for the clock gates.
- The first tree failed with CTS-0056, because the tap nets were passed as a
  Tcl list; they are now joined by spaces.
- Gated registers arrived 100 to 200 ps after free ones, so each register
  group is padded to the latest group (130 groups, 379 pad buffers).

.. list-table::
   :header-rows: 1

   * - at SS
     - value
   * - slice clock pins
     - 193.7 to 235.6 ps (41.8 ps across slices, limit 100)
   * - top ``clk`` registers
     - 492 to 554 ps (mean 517)
   * - slice registers, through the slice's own tree
     - up to 488 ps
   * - ``ring_clk`` registers
     - 227 to 239 ps

Every register is within the 600 ps insertion budget.

What stops the top
------------------

After the tree, every input register misses hold by about 100 ps at SS. The
minimum input delay is 0 ps from the mean clock arrival, and the capture
clock runs through about 520 ps of tree with the late derate while the
reference arrival takes the early one; the common path earns no credit
against the reference. Hold repair then needs delay cells on about 1,200
input bits, most of them in the 12 um west column, which is already 65% full
at placement. Legalization failed (DPL-0036, 607 cells); allowing cells to
move up to 40 x 120 um let it finish, but stretched wires cost -250 ps of
setup, data slews up to 337 ps and 41 clock pins over 50 ps, and global
routing overflowed. The run was stopped at global routing.

This is the hold half of the second review's first case, which the
specification did not budget. The ways out are a shallower tree for the
top's port registers, port registers clocked a little ahead of the mean (the
sign-off clock check allows about 45 ps), and a wider west column, which
changes the floorplan. None has been tried yet.
