RTL freeze
==========

The RTL is frozen from this record's commit on. The design files under
``rtl/`` last changed in commit e1457a4 (the ICGx4 cell model that the top's
west column uses), the testbench and its cases before that.

What the runs asked of the RTL
------------------------------

Every open item of the routed runs is physical, and none calls for a change
to the RTL:

- slice (run slice-s5): the slew pins and the one port register are in the
  clock tree and the ECO's reroute; setup and hold are met.
- top (runs top-r1, top-r2): setup on the pass-through and into the slices,
  hold in the spine, port skew of the east column, insertion delay, IR drop
  and the wells are floorplan, repeater, clock-tree and grid work. The
  pass-through keeps its two stages, which the specification fixes.
- the slice's control mutant draw (13 of 20): the seven survivors hold a
  clock-gate enable or an SRAM read enable and change no output. They call
  for a better test or a proof, not a design change.

Coverage at freeze, from ``signoff run --only coverage`` on both levels:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``tac_slice``
     - 100%
     - 100%
   * - ``tac_top``
     - 100%
     - 100%

From now on ``make ci`` runs sign-off's coverage check at both levels with
the function checks. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded here.

Changes after freeze
--------------------

The top's sign-off in run clean-1 and the global-route trials that followed
(``top_trials_global_route.rst``) named single registers that drive the whole
die as the top's worst setup paths. Three changes to the top's RTL answer
them. None changes a cycle at the ports, a stage count or the slice.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - change
     - reason
     - checks
   * - The clk reset synchronizer's last stage stands three times, for the
       west column, the spine and the east column, and the second stage of
       the slice reset once for each slice. The pass-through takes the
       column copy of each of its stages. A keep attribute stops synthesis
       from merging the copies.
     - Run clean-1: the reset from the spine into the west column missed
       setup by 168.6 ps, and the slice reset into the slices by 69.4 ps.
     - bench, coverage 100%, mutants (commit c056615)
   * - Every register of the sequencer that drives the slices (the
       accumulating control, the drain read register, the drain valid and the
       group's modulus and Barrett constant) stands once for each slice and
       loads what the shared register would load, in the same cycle. The
       shared ones that the sequencer itself reads stay.
     - Trial top-x6r: acc_first, acc_index, line_valid and drain_mu,
       each a single register along the spine, missed setup by up to
       123.9 ps.
     - bench, coverage 100%, mutants (commit c056615)
   * - The limb table is read with a register that holds the head entry's
       limb, loaded with the entry that heads the drain queue after each
       edge, instead of through the head pointer's multiplexer. The table
       is still read in the cycle in which a drain starts, so a commit
       takes effect from the next drain to start, as before.
     - Run top-s6b: with the constants copied six times, the read through
       the head pointer's multiplexer left the copies 100 ps short at the
       tree stage. A read one cycle ahead with the commit bypassed, tried in
       runs top-s6b and top-s6c, needed a second read port whose select
       lines spread over the spine (443 ps short) and was taken out again.
     - bench, coverage 100%, mutants 28 of 30 and 19 of 20 (commit 4122f80)

   * - A clk reset copy beside each slice serves the sequencer's copies for
       that slice and the slice's two-stage reset pipeline, in place of the
       spine's copy and one shared first stage.
     - Run top-s6d: the spine's reset copy reached every slice copy along
       the spine, 118.5 ps short on the global routes.
     - bench, coverage 100%, mutants 30 of 30 and 19 of 20 (commit fa52ac9)
   * - The stage-count assertions of the top wait for the slices' reset
       after the first reset (check registers only; no cell changes).
     - The slice's gate-level runs from random starts failed in every case
       from seed 1 once power-on used the minimum reset length: a one-cycle
       reset pulse from the synchronizer armed the checks before the slices
       had been reset.
     - slice gate-level runs, 20 of 20 (commit 38047c7)
   * - Each slice copy of the sequencer decodes the beat itself
       (``tac_beat_decode``: the group's start, the bank, the first product,
       an extra or dropped beat) from the beat register and the group's
       registers, and loads what the shared accumulating registers load in
       the same cycle. The shared decode stays for the sequencer's own
       registers.
     - Run clean-4: sign-off read setup -73.5 ps from
       ``operand_in/beat[675]`` in the west column through the shared decode
       in the spine and back to the first column's copies (``acc_bank``,
       ``acc_first``, ``acc_valid``; 7 endpoints, -53.2 to -73.5 ps), where
       the global routes had read +18.3 ps.
     - equivalence with commit 878fefb (``scripts/rtl_change_equiv.sh``),
       bench, coverage 100%, mutants 28 of 30 and 19 of 20 (commit 877bf82)

A newly pushed group can head the queue with a stale limb register for one
cycle only, and it may not drain until six cycles after its push, so the
register always holds the right limb when a drain starts. The bench's runs
that commit a limb entry in the cycle before, at and after a drain start
pass on every version above. The mutant draw of commit 4122f80 leaves a
slice clock gate's test enable (7), one slice's reset copy stuck low (11, a
new survivor that the copies bring) and the west column fan-out gate's enable
held open (96).

The beat decode's copies were proven equal to the shared decode of commit
878fefb with ``scripts/rtl_change_equiv.sh 878fefb rtl/tac_group_seq.v
tac_group_seq SLICES=6 rtl/tac_beat_decode.v`` (every output and every
register's next state, 2,410 equivalence cells proven). The script was seen
to fail on a bad input: with the copy's first-product term changed from OR
to AND it left 12 cells unproven and exited 1. The top's mutant draw of the
change leaves no survivor with the enable bench; by the design's own bench
alone it catches 28 of 30 and 19 of 20 (run clean-4's draw: 28 of 30 and
18 of 20).

Ring reset repair
-----------------

A reading of the reset rules against the interface found that ``ring_rst_n``
alone broke what the plan promised it would keep. A group in flight across
the ring reset drained with a limb table cleared to zero (every result beat
the sum modulo 2^28), a group opening after it was flagged against a
threshold of 0xFF, a ``CREDIT`` write whose data word had left the node was
lost when the ring reset fell within five ``clk`` cycles of it, and
``CREDIT`` read 0 for a few ring cycles after the reset. The configuration
reset cleared the table and the threshold, reset the ``clk`` end of the write
handshake before it took a request that the node had already answered, and
the node cleared its status copy, whose source the reset keeps.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - change
     - reason
     - checks
   * - The limb table, the threshold and the ``clk`` ends of both ring
       handshakes are cleared only by both resets together, and held clear
       until seven cycles after the configuration reset ends. The ring node
       takes that clear through a synchronizer for its copies and its end of
       the snapshot handshake, which otherwise run through a ring reset. Its
       threshold copy takes a write when the write's request is raised. The
       snapshot register's clock gate has no reset term.
     - The three faults above, each shown by the new case ``ring_keep``
       failing on the previous RTL (every result beat of the cut group, the
       lost ``rescale_pending``, six lost ``CREDIT`` writes, a ``CREDIT`` read
       of 0 in ring cycle *R'* + 5). A review of the changed rules then found
       a snapshot that a clear could change while the ring end loaded it
       (design review, row C8).
     - bench 15 of 15 runs at the top and 14 of 14 at the slice, coverage
       100%, mutants 27 of 30 and 19 of 20 by the design's own bench (29 of
       30 and 20 of 20 with the gate bench), four-state reset check (commit
       27404cd); equivalence, crossings (with the clear named in the
       handshakes' ``gated_by``, commit e615bec) and the gate-level runs
       pass on run clean-11, a new layout of this RTL at both levels
       (``clean_checkout.rst``)

The top's mutant draw of this RTL leaves one survivor by every bench:
``tac_ring_bridge.v`` line 55 with the write acknowledge set, not cleared,
while the clear of both resets lasts. The held acknowledge drops in the
first cycle after the clear, at most twelve ``clk`` cycles (10.9 ns) after
``ring_rst_n`` rises, while the ring end's synchronizer first samples it at
the edge that ends ring cycle *R'* + 4, 16 ns or more after the rise, so at
the specified clocks the node never sees it. It would show as a retry of the
first write after a reset of both only with a ``clk`` period above about
1.3 ns, which no run uses. It is listed here as a survivor that no behaviour at the ports catches
at the specified clocks.

Credit write at the overlap of both resets
------------------------------------------

A ``CREDIT`` write could still count after a reset of both. The sequencer
clears the credit count only in a ``clk`` cycle in which both internal resets
are asserted, and the write end of the ring bridge was held by the
configuration's clear, which is registered from that condition and so begins
one cycle later. With the two resets overlapping in exactly one cycle
(``ring_rst_n`` falling in the cycle after ``rst_n`` is sampled high again), a
write accepted in that cycle loaded ``credit_add`` at the count's last
clearing edge, and the count added it in the next cycle. ``CREDIT`` then read
the written value instead of 0, and firmware following power-up step 4 would
load the crossbar's capacity on top of it. Threshold writes and limb commits
accepted in the same cycle are set back by the clear at the next edge, so
only the credit path showed the fault.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - change
     - reason
     - checks
   * - The write end of the ring bridge is also held in every cycle in which
       both internal resets are asserted (``write_clear``), so it takes no
       write from the first cycle of the overlap until the clear ends. The
       model holds its write end the same way and drops a ``CREDIT`` write
       that crosses while both resets act.
     - The new part of case ``ring_keep``: four ``CREDIT`` writes of 7 whose
       data word the node takes 2.9 to 3.6 ns before ``ring_rst_n`` falls, in
       the cycle after ``rst_n`` (low 17 cycles) is sampled high, each with
       the internal resets overlapping in cycle *R* + 3 only. On the previous
       RTL the bench fails at cycle 5979 (``CREDIT`` read 7, expected 0).
     - bench 15 of 15 (the other ten cases are generated unchanged by the
       new model), coverage 100%, mutants 30 of 30 and 20 of 20 (28 and 19
       by the design's own bench, commit 05bdbbb); equivalence, crossings
       7 of 7 and the gate-level bench 22 of 22 on run clean-12, the layout
       of this RTL (``top_twelfth_route.rst``)
