Top: the pad chains' leaf span, and flat timing's port budgets
==============================================================

Two of run clean-5's open items at the top are the clock slew at TT (two
clock pins at 64.5 ps against sign-off's 60 ps) and the project's flat
timing, which failed on 11 input paths that sign-off meets. This record
gives the cause and the change for each, with the trial that checked it.

The clock pins over 60 ps at TT (trial top-w1)
----------------------------------------------

In run clean-5 the two pins over sign-off's clock slew at TT are the clock
pins of ``group_seq/slice_copy[1].acc_bank_copy`` and its neighbour, on the
leaf net ``clock_pad_net17461``. The tree step (``clock.tcl``) pads each
register group to its target arrival with a chain of buffers ahead of the
group's root; free registers on one leaf net are a group of their own and
first get a ``BUFx12`` of their own, so that the pad buffers drive one pin.
That buffer, ``clock_pad17467``, drove seven registers (read from run
clean-5's ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - register
     - x, y (um)
   * - ``group_seq/slice_copy[1].acc_bank_copy``
     - 169.2, 133.2
   * - ``group_seq/slice_copy[1].acc_index_copy[1]``
     - 169.8, 133.5
   * - ``group_seq/slice_copy[1].drain_valid_copy``
     - 230.4, 133.5
   * - ``config_reset_sync/release_stage[0]``, ``[1]``
     - 298.1, 298.7, 133.6, 132.7
   * - ``configuration/requests[7]``, ``[9]``
     - 303.3, 305.8, 130.5, 129.5

The tree builder had clustered them on one leaf, 137 um wide, after the
beat decode (commit 877bf82) moved the first slice copy's registers. Since
commit 9e1d279 free registers are padded in groups no wider or taller than
``TOP_PAD_GROUP_SPAN`` (60 um), split west to east, each with its own tree
buffer. Trial top-w1 ran the top's floorplan, placement and clock tree
stages of that commit on run clean-5's slice views (six threads). Its
widest pad net is 59.1 um (run clean-5: 136.7 um, then 75.9 and 74.3 um),
with 396 pad buffers against 376 and the same padding targets (452.7 ps
in the spine, 420.0 ps in the east column). The trial was not routed; the
routed figure is run clean-6's (below).

Flat timing's port budgets
--------------------------

Sign-off's ``at_mean_arrival`` counts the port budgets from the register
nearest the mean clock arrival of all registers that the session sees. The
top's sign-off reads the slices as views, so it sees the top's own 6,634
registers (mean 372.0 ps at SS in run clean-5). The project's flat session
links the slices' netlists, sees all 31,000 registers (mean 429.7 ps), and
so counted every input budget from a register 57.7 ps later than sign-off:
its 11 setup misses (-44.9 ps, ``ks_ready`` into ``ks_queue/read_pointer``,
``res_credit``, ``pt_in_data[349]``) were input paths that sign-off meets
with +8.6 ps. Since commit 74bd469 the flat session narrows sign-off's
register list to the top's own registers each time its SDC sources
``sdc.tcl`` (and stops if the SDC does not), so both count from the same
mean; the report still prints both means. Run on run clean-5's databases
(``make flat-timing`` of commit 74bd469, two jobs), the check passes:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup (ps)
     - hold (ps)
     - inside the slices (setup / hold)
   * - SS func, func_aged
     - +2.4
     - +16.7
     - +2.4 / +24.1
   * - FF func
     - +205.9
     - +9.2
     - +271.9 / +9.2
   * - FF func_aged
     - +195.2
     - +4.5
     - +265.1 / +4.5
   * - TT func
     - +150.9
     - +14.4
     - +198.8 / +14.4

The latest register stays 573.8 ps from clk at SS and the skew across the
slices 50.7 ps, as before. The guard that stops the check when the SDC does
not source ``sdc.tcl`` was not run on a damaged input.

Run clean-6
-----------

Run clean-6 (``clean_checkout.rst``) built the top of commit 3561ed5 from
its floorplan on run clean-5's slice. Its tree step padded the groups to
the same targets as top-w1. Sign-off's clock slew at TT is 40.6 ps at
worst (60 ps; run clean-5: 64.5 ps on two pins), and no port register is
over the bound: the worst is the same register as in run clean-5,
``configuration/table_entry[24].constants[57]``, 45.4 ps after the mean at
SS against 45.45 ps, so it passes by 0.05 ps and can move over again with
any change to the tree. Flat timing passes on the run (+2.4 ps setup, +3.5
ps hold at FF with aged clock cells). The project's clock-transition
report reads 391 pins over 50 ps at SS (run clean-5: 362); the pad split
was not aimed at it.
