Ring reset repair
=================

The RTL of the ring reset repair (commit 791b088, ``rtl_freeze.rst``,
section Ring reset repair) changes only the top: ``tac_config``,
``tac_ring_node``, ``tac_ring_bridge`` and their wiring in ``tac_top``. The
slice's sources did not change.

Function
--------

``signoff run --only lock,design,bench,mutants,coverage`` on both levels at
commit 27404cd, and ``make xcheck``:

::

   PASS  bench        15 of 15 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 344 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 3 (all): rtl/tac_ring_bridge.v:55: bit 0 of a constant inverted in 'if (configuration_clear) begin', in the logic of ring_bridge.write_acknowledge
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   xcheck: pass

The new case ``ring_keep`` was run on the previous RTL (commit 734eb5f) with
the new model and cases, and failed in each of the three faults: every
result beat of the group that the ring reset cut (``group 0 beat 0:
res_data ...341122b1..., expected ...e54b06dd...``, the sums modulo 2^28),
the lost ``rescale_pending`` of the group after it (``request 1 is
...40901815, expected ...41901815``), six ``CREDIT`` read-backs of 50 where
55 to 80 were due, and a ``CREDIT`` read of 0 in ring cycle *R'* + 5 where
54 was due. The cases ``ring_reset``, ``reset_sweep`` and ``crossings`` also
fail there, on the ``RESCALE_THRESHOLD`` read-backs after a ring reset
alone, which read 0xFF.

The CI command on a clean clone of commit 27404cd, with an empty home
folder, passed in 33 min 45 s, while the slice's detailed routing of run
clean-11 held eight of the fifteen cores.

Trial top-y1
------------

A worktree of commit 791b088 built the top of the mended RTL on the slice
views of run clean-11's clock-tree stage (the slice's detailed routing was
still running), on six threads, to see the change through the top's flow
before the slice was done. It reached detailed routing and was stopped in
its third pass, so that the slice's ECO had the machine. Its figures are
the flow's own, on a slice model of the placed slice:

.. list-table::
   :header-rows: 1

   * - figure
     - trial top-y1
   * - cells at synthesis
     - 19,045 (release 1.4: 18,998)
   * - clock tree
     - west column as built, spine padded to 454.6 ps, east column to 465.0 ps (run clean-10: 459.1 ps), 648 pad buffers
   * - global routing
     - no overflow, 863,126 um
   * - setup, hold after the repair on the global routes
     - -2.75 ps (TNS -5.2 ps), -33.7 ps (the ECO repairs hold on the routed top)
   * - detailed routing
     - 12,170 violations after the first pass; stopped

The top's flow ran every stage up to detailed routing on the new RTL
without an error. The warnings of its logs were not compared with those of
an earlier run, since no earlier top was built on this machine. It decides
nothing about the layout, which waits for run clean-11.

Layout and sign-off
-------------------

Run clean-11 (``clean_checkout.rst``) lays out the repaired RTL from an
empty build folder and signs off both levels. Equivalence, the gate-level
bench with ``ring_keep`` (22 of 22 runs at the top, 22 of 22 at the slice),
the bench (15 of 15 and 14 of 14), coverage and mutants pass at both
levels. The crossings check first failed on the three synchronizers that
the clear of both resets now empties (``ring_bridge.write_sync``,
``ring_bridge.snapshot_sync`` and ``ring_node.snapshot_acknowledge_sync``):

::

   FAIL  crossings    6 of 7 items passed, 244 s
           fail synchroniser/ring_node/write_request*: ... logic between stage 1
           (ring_bridge.write_sync.stage[0]) and ring_bridge.write_sync.stage[1]
           takes configuration.configuration_clear (a clear or an enable goes
           under gated_by) ...

Each clear is synchronous to the clock of the synchronizer that it empties,
so the handshakes' crossing entry names both in its ``gated_by``
(commit e615bec), and the check passed (7 of 7).

What was not run
----------------

The bench runs no slower ``clk``, so the surviving mutant's window and the
clock range of design review row C9 are not exercised.
