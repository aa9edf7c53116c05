Towhee-TAC design review
========================

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a failing
case. A second review of the plan, by reading alone, added cases C1 to C5,
and a review of the changed reset rules after the ring reset repair added C6
to C10.
Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run (``+case=NAME``) or script that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Clock gates keyed to the port valids freeze beats in flight: a single pass-through beat stops in stage 1 until the next beat, and after a one-product group the last beats stay in the pipeline, so the drain reads stale sums.
     - serious
     - Each data stage is gated by the valid entering it, valid and control flops are ungated, the reset is ORed into every gate enable, and the gate's test enable is ``scan_en``.
     - ``groups`` (isolated one-cycle pass-through beats at latency 2, a one-product group followed by idle cycles), ``clk_reset`` (``rst_n`` while the stream is idle)
   * - R2
     - The overrun rule "a group ends while the other bank drains" fires in every back-to-back group of three, so full rate cannot be reached; with a free coefficient order the true margin is zero.
     - serious
     - Ascending coefficient order, drain start at a fixed offset after the group's last beat, overrun defined per access (see C4 for the margin).
     - ``workload`` (no flag at full rate), ``overrun`` (lag 126 and 127, short groups with the least and one fewer idle cycles)
   * - R3
     - The credit count at the east end saw about nine beats in flight from the spine with no credit, so short credit gaps lost beats.
     - serious
     - The sequencer keeps the count and debits it at read issue; ``res_credit`` is registered at the east column; the least count is 16 + *k* for a crossbar loop of *k* cycles.
     - ``credits`` (gaps of several lengths, least count and one fewer, crossbar capacity checked)
   * - R4
     - The result sideband listed 17 bits in a 16-bit field.
     - serious
     - No last-beat mark: component 2 at index 127 is the last beat by the fixed order.
     - every run checks every beat's fields against the interface note
   * - R5
     - A limb entry spans three ring words and the drain read the table live, so a write during a drain mixed an old constant with a new modulus.
     - serious
     - Words staged in the ring node, the entry committed in one ``clk`` cycle, constants latched at drain start, a commit takes effect from the next drain.
     - ``limbs`` (commits swept from four cycles before to 44 after a drain start; a write to the active limb during a drain)
   * - R6
     - A ``clk`` reset alone cleared the configuration and the credit count while the crossbar held beats, leaving a surplus or a stall.
     - serious
     - The configuration is cleared only by both resets together, so a reset of either domain alone keeps it; the credit count survives a ``clk`` reset and takes back the credits of cancelled reads.
     - ``clk_reset`` (reset in mid-drain with credits outstanding, full-rate traffic after it against the crossbar's capacity, configuration used after the reset)
   * - R7
     - At six slices the square slice gives a 1.53:1 die with no middle channel.
     - serious
     - The slice outline is chosen with the slice count at trial synthesis; six slices use a rectangle and a three-tap spine tree.
     - floorplan scripts and the floorplan check
   * - R8
     - The IR-drop split of 1.5% and 1.5% does not match the expected density.
     - serious
     - 1.0% slice and 2.0% top, with a derived bump map of about 40 um a rail.
     - sign-off ``ir`` at both levels; the bump map derivation in the floorplan note
   * - R9
     - The latency list summed to 9 stages while the plan said 10.
     - minor
     - Every stage numbered; the write lands at edge 10.
     - ``groups`` (latency at the ports), RTL assertions on the stage counts
   * - R10
     - The port-visible latency cannot tell a longer write path from a shorter drain.
     - minor
     - The testbench checks the total at the ports; RTL assertions hold each internal stage count.
     - the assertions, each seen to fail by the extra-stage fault patches
   * - C1
     - Output budgets counted from the ``clk`` port cannot be met behind 600 ps of insertion, and about 1,440 input bits would need hold padding.
     - serious
     - Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), so the insertion cancels for setup. Hold at the inputs is still open: with about 520 ps of tree, the derates leave each input register about 100 ps short at SS, and the west column has no room for the delay cells. A shallower branch for the port registers is the next step.
     - sign-off ``sdc`` and ``clocks``; the top's clock-tree run, which shows the hold miss (open)
   * - C2
     - After a ``clk`` reset in mid-group the rest of the group looks like a new group, and a truncated sum is delivered without a flag.
     - serious
     - The mark means start of group at index 0 and end of group at index 127; after a reset beats are ignored until a start mark.
     - ``clk_reset`` (stream resumed mid-group, and a group starting in the first cycle after the reset)
   * - C3
     - With ``ks_ready`` low and the queue full, the next drain's request has no entry and is lost.
     - serious
     - A drain reserves a request entry before its first read and waits while none is free.
     - ``queue`` (queue full with ``ks_ready`` low, every request delivered)
   * - C4
     - A drain lagging 127 cycles reads its last entry at the same edge as the accumulating read of the group two later, on the same one-port SRAM.
     - serious
     - The margin is 126 cycles; an accumulating read while the bank's drain still has reads is an overrun, as is a write ahead of the drain.
     - ``overrun`` (lag 126 passes, lag 127 drops the group)
   * - C5
     - Asynchronous reset assertion reaches a counter's bits in different cycles, so a credit count that must survive a ``clk`` reset can take a wrong value.
     - serious
     - Two stages without asynchronous reset follow each reset synchronizer, so both edges of every internal reset are synchronous.
     - ``reset_sweep`` (each reset and both together at minimum length, in each cycle of a crossing and from random points in traffic), sign-off ``crossings``. The design plan, section Reset tests, maps every reset requirement to its run.
   * - C6
     - A ``ring_rst_n`` that stops ``ring_out_valid`` after a write's header has left with ``done`` but before its data word leaves: the plan said that a write answered without ``retry`` takes effect, the interface that it has no effect.
     - minor
     - A crossing write takes effect exactly when its data word has left ``ring_out``; the plan, the interface and the integration notes say so alike.
     - ``ring_keep`` (a ``CREDIT`` write whose data word the reset stops, and six whose data word left), ``reset_sweep``
   * - C7
     - ``rst_n`` low from 0 to 7.3 ns and ``ring_rst_n`` falling at 8.0 ns: the ports never overlap, but the internal resets do, so the configuration and the credit count are cleared by what was meant as a ring reset alone.
     - minor
     - The integration notes define the two resets as together when their internal resets overlap, and ask that a reset meant to act alone falls at least four ``clk`` cycles after the other rises.
     - ``ring_keep`` (``ring_rst_n`` four cycles and one cycle after ``rst_n`` rises)
   * - C8
     - Both resets begin while the ring end is about to load a snapshot: the clear reloads the snapshot register in every cycle while the ring end samples it, and a read in the next ring cycle can return a value that no register held.
     - minor
     - The snapshot register's gate takes no reset term, so it changes only at a capture; the request's payload is a register of its own that no reset clears.
     - ``crossings`` (both resets in each cycle of a snapshot handshake); the race itself lies in a sub-cycle phase window that the bench's clocks do not place
   * - C9
     - The clear of both resets is held seven ``clk`` cycles past the configuration reset; with a ``clk`` period above about 1.45 ns, or in ``test_mode``, the node's synchronized clear can set the threshold copy back after it has taken the first write.
     - minor
     - The plan states the ``clk`` periods for which the clear ends before the node's first write request, and that a ring write after a reset of both in ``test_mode`` waits four ``ring_clk`` cycles.
     - ``ring_keep`` (a ``RESCALE_THRESHOLD`` write in ring cycle *R'* + 4 after both resets, read back); no case runs at a slower ``clk``
   * - C10
     - After ``ring_rst_n`` alone, ``LIMB_COMMIT`` with no new ``LIMB_Q`` and ``LIMB_MU`` writes a zero entry, and the interface did not say that the reset clears them.
     - minor
     - The interface says that ``ring_rst_n`` clears ``LIMB_Q`` and ``LIMB_MU``.
     - ``ring_reset`` (``LIMB_Q`` read back as zero after the reset)
