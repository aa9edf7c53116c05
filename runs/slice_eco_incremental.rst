Slice clock tree and incremental ECO (runs slice-e1 to slice-e9)
================================================================

The clean-checkout run clean-1 left the slice with 35 data pins over the
80 ps slew limit at SS (worst 148.0 ps at ``place24898/A``), 38 clock-tree
pins over the 50 ps clock transition limit of our own check (worst 92.2 ps
at ``clock_split_58/A``), and a trunk-layer check that failed on 4 of 177
trunk nets and 5 leaf nets. These runs trace both to the clock-tree stage
and to the ECO stage, and fix them there.

Clock tree
----------

The clock pins over 50 ps sat on the root nets of the gated branches, for
example ``clknet_0_accumulate_clk``:

.. code-block:: text

   92.2 ps clock_split_58/A (BUFx12_ASAP7_75t_L) on clknet_0_accumulate_clk
   90.6 ps clock_split_96/A (BUFx12_ASAP7_75t_L) on clknet_0_accumulate_clk
   82.4 ps clkbuf_1_0__f_accumulate_clk/A (BUFx12_ASAP7_75t_L) on clknet_0_accumulate_clk

The net splitting in ``clock.tcl`` clones a buffer and hangs the copy on the
net above, so each split loads its parent. The root buffer below a clock
gate was never split, since the gate would then drive two far-apart copies,
so the copies piled up there: ``clknet_0_accumulate_clk`` carried seven
buffers spread over 81 um, and ``clknet_0_select_clk`` fifteen, up to 48 um
from its driver.
The placement estimate at the tree stage already put these pins at 55 to
108 ps.

The trunk-layer misses had two causes:

- The global router routes a clock net that has a register clock pin on the
  signal layers. ``clock_split_net_37`` fed four leaf buffers and one
  register, and only 46% of its wire lay on M4 and M5.
- The tree builder gives its non-default rule to the upper levels only. In
  a trial global route of the tree, every trunk net with the rule stayed on
  M4 and M5, while some without it ran partly on M2 and M3
  (``sram_clock_link_0``, 39 um of 76 um).

The failing leaf nets were splits whose loads stood far apart though each
was within the 16 um reach of its buffer: ``clock_split_net_67`` drove two
registers 28 um apart and took 22.5 um of M2 and M3.

``clock.tcl`` now

- gives registers on a net that also feeds buffers a buffer of their own,
- splits leaf nets whose half perimeter, buffer included, exceeds 20 um,
- forks a net instead of cloning its buffer where that buffer is fed by a
  gate or the port, or is the only load of its input net (the end of one of
  the tree builder's delay chains): two new buffers, each at the centre of
  half of the loads, take them over, and every register below gains the
  same stage,
- gives every trunk net the tree builder's non-default rule.

Trials on the clean-1 placement, whose placed database the new checkout
reproduced bit for bit, decided the fork's reach:

- Run slice-e1 forked the root nets below gates and the port only, without
  the rule on trunk nets. Six pins stayed over 40 ps on the estimate, and
  a trial global route on its tree showed the trunk nets without the rule
  running partly on M2 and M3 (four nets), and none once they had it.
- Run slice-e3 let the splits climb delay chains. They copied a chain of
  five buffers back to the port, and the hold repair then fell 15 ps short
  at the SRAM write data (``wdata_in[49]``).
- Run slice-e5 left the chain's links alone but did not fork the chain's
  end. ``clk_regs``, at the end of one chain, then collected the copies of
  its load and was estimated at 83 ps.
- Run slice-e6 (commit a7b91f7) forks root nets and chain ends: 158 nets
  split and 16 forked, setup +8.2 ps and hold +15.0 ps (the flow's margins)
  after repair, with 707 hold buffers against clean-1's 711.

.. list-table::
   :header-rows: 1

   * - clock tree estimate (placement, slow corner)
     - clean-1
     - slice-e6
   * - clock pins over 40 ps
     - 125
     - 5
   * - worst pin
     - 108.6 ps (``clkbuf_3_5_0_select_clk/A``)
     - 86.8 ps (``sram_clock_buffer_1/A``, a long M4 and M5 link that
       clean-1 routed at 37.5 ps)

ECO stage
---------

The incremental ECO below was tried on a branch (commit 2636805) and is not
in the flow: its detailed routing did not finish clean in any run, so the
flow keeps the ECO stage that repairs on the extraction and routes the whole
block again. Its scripts are not in this repository; the clock tree changes
above are (commit a7b91f7).

The ECO stage repaired slews and setup on the extraction of the routed block
and then routed every net again, so the repaired nets came back with new
wires, judged on the repair's estimate. The stage now runs in rounds, each
routing only what its repair changed:

- ``extract.tcl`` extracts the routed block in a session of its own.
- ``eco.tcl`` reads that extraction over a global-route estimate, so that
  the nets the repair makes are estimated from their global routes and every
  other net keeps its extracted values. It repairs inside
  ``global_route -start_incremental`` and ``-end_incremental``, removes the
  wires of every net whose pins changed or whose cells are new, resized or
  moved, and routes those nets alone.
- The first round repairs slews and setup, the second slews and hold on a
  fresh extraction. ``eco_swap.tcl`` then swaps cells on any path that still
  misses setup to SLVT, as before.

Two trials on the clean-1 routed database decided how:

- Run slice-e2 kept the guides of every net. The detailed router took all
  of them into track assignment (171,678 vertical wires, as in a full
  route) and would have routed every net over its own wire, as in run
  slice-s4e. The guides of the nets that keep their wires are therefore
  removed before detailed routing.
- Run slice-e4 removed them but extracted in the same session. The
  extraction rewrites the wires without the detailed router's patches, and
  the router stood at 454,946 violations at 30% of its first pass. The
  extraction now has its own session.

Runs slice-e7 and slice-e8 are the first round on the clean-1 routed
database. The extraction read -57.6 ps of setup at SS on the routed block
(the flow's constraints, both corners loaded), and the repair found 36 slew
violations (57 buffers, 3 resized cells) and 68 setup endpoints (124 cells
resized, 101 of them to a lower threshold voltage), ending at -4.6 ps on
its estimate::

    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-0038] Inserted 57 buffers in 36 nets.
    final |  0 | 124 | 5 | 0 | 4 | +0.0% | -4.623 | -4.6 | -6.6 | 3 | accumulate\[2\].low_total\[29\]$_DFF_P_/D

In slice-e7, with 635 nets routed again, the detailed router stood at 191
M1 and about 160 M2 spacing markers from its first iteration on and could
not clear them, since it leaves every wire alone that has no guides. Run
slice-e8 also routes the nets with a wire on M1 or M2, or a via, within
0.1 um of a changed cell (953 nets more, 1,588 in all). Everything else
cleared, but the spacing markers hardly moved:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 5,423
     - 506
     - 430
     - 352
     - 339
     - 332
     - 330
     - 330

The 330 left are 179 M1 and 149 M2 spacing markers, one M3 marker and one
short. Which shapes they involve has not been read: the run was stopped
before it wrote its marker report. The stage now asks the router for that
report after every iteration (``5_4_ROUND_drc.rpt``), but slice-e9 had
written none after its first iteration (7,856 violations, 573 of them M1
spacing). Each iteration of the first
three takes 7 to 14 minutes on four threads on this loaded machine, as long
as a full route, since the router still visits the whole die.

Full run
--------

Run slice-e9 is ``make slice-final NUM_CORES=4`` at the trial commit 2636805 from
the floorplan on (the floorplan stage's inputs had changed, and the placed
database came out identical to clean-1's). It was routed without
violations. The figures below are on its routed database ahead of the ECO
stage, with one extraction read at every corner, against clean-1's at the
same point and at the end:

.. list-table::
   :header-rows: 1

   * - figure
     - clean-1, routed
     - clean-1, final
     - slice-e9, routed
   * - clock pins over 50 ps at SS (own check), worst
     - --
     - 38, 92.2 ps
     - 3, 56.4 ps
   * - trunk nets below 90% on M4 and M5 (own check)
     - 4 of 177
     - 4 of 177
     - 1 of 213
   * - leaf nets over 20 um on M2 and M3 (own check)
     - 5
     - 5
     - 1 of 548
   * - setup, hold (flow constraints, ps)
     - -57.6, +4.1
     - +4.1, +3.7
     - -3.8, +6.9
   * - pins over 80 ps at SS (flow constraints), clock pins among them
     - 47, 3
     - 35, 3
     - 79, 0

The setup and slew counts of clean-1's final database, taken the same way,
equal sign-off's (35 pins, 148.0 ps, +4.1 ps, +3.7 ps). The remaining clock
pins over 50 ps are on the first fork of ``accumulate_clk``::

    56.4 ps clkbuf_1_0__f_accumulate_clk/A (BUFx12_ASAP7_75t_L) on clock_fork_net_11_0
    55.1 ps clock_split_43/A (BUFx12_ASAP7_75t_L) on clock_fork_net_11_0
    52.5 ps clock_split_148/A (BUFx12_ASAP7_75t_L) on clknet_1_1__leaf_accumulate_clk

and the one trunk net that misses its rule, ``clock_split_net_43`` (75.3%,
16.8 um on M3), is below that fork, between the SRAMs at x = 35 to 61 um.
The global route had already put 23 um of its guides on M3 there, although
a trial global route of the slice-e5 tree kept every ruled trunk net on M4
and M5. The placement estimate put the fork's pins below 36 ps, under the
40 ps split threshold.

Its ECO stage was running at the time of this record. The first round
found 43 slew violations (71 buffers) and 66 setup endpoints, met setup
with its 15 ps margin, and routes 2,027 nets again (1,264 of them beside
changed cells).

Not done or not checked
-----------------------

- The ECO stage of slice-e9 had not finished when it was stopped to free
  the machine's memory for the top's routing, so no database of this run
  has been through the ECO stage, ``eco_swap.tcl``, finishing or sign-off.
  The slews, setup and hold after the ECO, the SLVT share, the scan shift
  check, ``make slice-check`` and the clock checks on ``6_final.odb`` were
  not run.
- The incremental detailed routing has not been seen to finish clean. In
  slice-e8, 328 spacing markers on M1 and M2 stayed from the second
  iteration on; whether they involve cell pins, kept wires or both is not
  known. If they stay, each round runs all of the router's iterations.
- Clock transition at SS still misses on three pins (worst 56.4 ps), and
  the trunk-layer check on ``clock_split_net_43`` and the leaf net
  ``clock_split_net_47`` (23.4 um on M2 and M3), on the routed database
  before the ECO stage.
- The clock checks here read one extraction for every corner, as the flow
  writes it, not sign-off's own.
