Top: the beat decode in each sequencer copy, and the ECO on the routed top (trials top-v1 and top-e1, run clean-5)
==================================================================================================================

Run clean-4's top missed setup by 73.5 ps at SS on 51 endpoints, where its
global routes had read -9.8 ps on 17 (``clean_checkout.rst``). This record
reads the gap between the two, and gives the two changes that answer it: an
RTL change that takes the worst path's round trip out, and an ECO stage on
the routed top. Figures marked "flow" come from the flow's own sessions
(the flow's constraints, both corners loaded); the others from the
project's timing session with sign-off's constraints (``tac_top_func.sdc``
at SS) or from sign-off.

Run clean-4: routed against global routes
-----------------------------------------

The routed top's setup misses fall in three groups (the project's session
on run clean-4's final database and sign-off's SS extraction):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst
   * - ``operand_in/beat[*]``
     - ``group_seq/slice_copy[0]``, ``[3]``: ``acc_bank``, ``acc_first``, ``acc_valid``
     - 7
     - -73.5 ps
   * - ``group_seq/limb_select[*]``
     - ``group_seq/slice_copy[2]``, ``[5]``: ``q_copy``, ``mu_copy``
     - 37
     - -45.4 ps
   * - ``pass_through/west_valid``
     - ``pass_through/east_gate`` copies
     - 7
     - -2.9 ps

The worst path, stage by stage, on the global routes after their repair
(``5_1_grt.odb``, estimated) and routed (sign-off's extraction)::

                                       global routes      routed
                                       cap    delay     cap    delay
    operand_in/_2765_/Y (BUFx6f)       19.7   49.8      29.9   48.8
    group_seq/wire2387/Y (BUFx16f)     25.6   53.0      32.6   76.3
    group_seq/wire2386/Y (BUFx16f)     26.6   62.5      35.3   74.6
    group_seq/_2104_/Y (OR3x1)          1.0   88.4       0.8  119.0
    ... XNOR2x2, six BUFx6f            11-12  238.5     11-15  258.8
    data path                                 858.4            943.2
    slack                                     +18.3            -73.5

The path runs from the beat register in the west column to the sequencer's
shared decode in the spine, and from there back to the first column's
copies: the copies load ``beat_bank``, ``beat_first`` and ``next_acc_valid``,
which the shared decode makes once for all six. Its long nets came out of
the detailed router with 30 to 50% more capacitance than their global
routes. Over the whole top the two agree on average (total capacitance
140,047 against 139,924 fF over 41,802 nets), but for nets of 5 to 50 fF the
routed capacitance exceeds the estimate by 30 to 45% at the 90th
percentile, so a repair on the global routes cannot see which long paths
will lose.

The beat decode in each copy (commit 877bf82)
---------------------------------------------

Each slice copy now decodes the beat itself (``rtl/tac_beat_decode.v``,
one instance for each copy, kept apart by the hierarchical synthesis) from
the beat register and the group's registers (``group_open``,
``group_bank``, ``products_done``, ``dropped``), and loads what the shared
registers load in the same cycle. The path from the west column to the
first column's copies no longer passes the spine, and the group's registers
reach each copy as register outputs. ``runs/rtl_freeze.rst`` has the row,
the equivalence proof against commit 878fefb and the mutant draw.

Trial top-v1 built the top of commit 877bf82 (with the ECO's first draft,
which did not run) on run clean-4's slice, on four threads, to global
routing and the repair after it:

.. list-table::
   :header-rows: 1

   * - global routes, sign-off's constraints
     - run clean-4
     - trial top-v1
   * - setup at SS, worst
     - -9.8 ps
     - +1.9 ps
   * - endpoints under 0
     - 17
     - 0
   * - hold at SS, worst
     - 
     - +36.1 ps
   * - pins over 80 ps at SS
     - 4,824 (trial top-u1)
     - 4,852

Its detailed routing was stopped for the release run.

The ECO on the routed top (commit 216b86a)
------------------------------------------

``flow/tac_top/eco.tcl`` takes the routed top (``5_3_fillcell.odb``),
extracts it, reads the extraction at both corners, removes the fill, and
repairs setup to ``ECO_SETUP_MARGIN`` (40 ps, as in the slice) and hold to
the flow's 20 ps; slews are left alone, since most of the top's slew pins
lie on the repeater chains across the slices. It then routes the whole top
again from a new global route with the slice ECO's steps
(``flow/common/eco_reroute.tcl``), and the slice's ``eco_finish.tcl``
fills and extracts the result, which becomes ``5_route.odb``.

Trial top-e1 ran the stage on run clean-4's routed top (six threads) up to
its reroute. Its first version stopped in the repair's first cell swap::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)

The stage now removes every signal and clock wire and guide before the
repair (the reroute lays them anew anyway; the timer keeps the extracted
parasitics), and the repair then ran through::

    worst slack max -73.50
    [INFO RSZ-0094] Found 141 endpoints with setup violations.
        final |  0 |  292 |  0 |  0 |  6 | +0.0% |  40.408 | 0.0 | 0.0 | 0 |
    [INFO RSZ-0051] Resized 292 instances: 64 up, 0 up match, 0 down, 228 VT
    [INFO RSZ-0046] Found 163 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max 16.78
    worst slack min -15.75
    [INFO FLW-0964] 1272 cells new, resized or moved; the block is routed again.

So on the routed top's own extraction the repair met setup with a 40 ps
margin by resizing alone, mostly to a lower threshold voltage. The hold
figures are the flow's, with both corners in one session, where run
clean-4's sign-off met hold in every mode and corner (+0.9 ps at FF with
aged clock cells). The trial was stopped at its reroute, so what the
reroute costs was first seen in run clean-5.

Run clean-5
-----------

Run clean-5 (``clean_checkout.rst``) built the top of commit 216b86a from
synthesis on seven threads. Its figures through routing match trial
top-v1's (the repair on the global routes ended at +1.9 ps and -5.9 ps on
the flow's constraints in both). The ECO stage then read the routed top
and repaired it::

    worst slack max -23.48
    worst slack min -16.12
    [INFO RSZ-0094] Found 147 endpoints with setup violations.
        final |  0 |  223 |  0 |  0 | 24 | +0.0% |  40.328 | 0.0 | 0.0 | 0 |
    [INFO RSZ-0051] Resized 223 instances: 40 up, 0 up match, 0 down, 183 VT
    [INFO RSZ-0046] Found 100 endpoints with hold violations.
    [INFO FLW-0964] 504 cells new, resized or moved; the block is routed again.

Its reroute was clean after six iterations (14,528, 3,248, 2,362, 109, 4,
0 markers; 50 min 16 s), against seven for the routing stage. Sign-off on
that database (commit 216b86a) read setup -8.0 ps at SS on 3 endpoints
(``pass_through/west_data[67]`` into ``pass_through/pt_out_data[67]``,
TNS -12.4 ps), hold met in every mode and corner, and 5,460 data pins over
80 ps at SS. So the reroute cost the repaired paths some 48 ps of their
40 ps margin, about what it cost the slice.

The last misses were mended as in the slice, by threshold-voltage swaps in
place (``flow/tac_top/eco_swap.tcl``, commit 2895043), which keep every
wire::

    [INFO FLW-0966] 2200 drivers swapped to SLVT for slew, 0 taken back for hold,
      pins over the slew limit 5477 before, 3046 after.
    [INFO FLW-0965] 11 cells swapped to SLVT, worst setup slack 8.6 ps.

The slice's script stopped on the top at the first path point on a port,
which has no cell; the top's copy passes such points over. Before the swaps
were put in the flow, the project's session on the swapped database with
sign-off's constraints and the unswapped extraction read setup +8.7 ps at
SS with no endpoint under 0, hold +17.1 ps at SS and +6.8 ps at FF with
aged clock cells (+4.5 ps before the swaps).

.. list-table::
   :header-rows: 1

   * - sign-off, top
     - run clean-4
     - run clean-5
   * - setup at SS
     - -73.5 ps, 51 endpoints
     - +8.6 ps, none under 0
   * - hold, worst mode and corner
     - +0.9 ps (FF, aged clock cells)
     - +6.8 ps (FF, aged clock cells); +17.1 ps at SS, +15.9 ps at FF
   * - data pins over 80 ps at SS, TT, FF
     - 6,267, 2,571, 2,342
     - 3,013, 2,182, 2,137
   * - clock pins over 60 ps at TT
     - 0 (41.8 ps)
     - 2 (64.5 ps)
   * - port registers over 45.5 ps from the mean
     - 1 (48.0 ps)
     - 1 (50.4 ps)
   * - SLVT share
     - 2.88%
     - 9.27%
   * - placed cells
     - 40,617
     - 40,117

Two misses are new. Two clock pins of ``slice_copy[1]`` stand 64.5 ps at TT
on one leaf net of the tree, whose BUFx12 drives seven registers spread over
137 um (x 169 to 306 um): the tree builder clustered that copy's registers,
which the beat decode moved, with the configuration's. And the port register
that stands furthest from the mean is now
``configuration/table_entry[24].constants[57]`` (50.4 ps late). Both stand
in ``signoff/pending``.

What was not checked: the swaps' effect on the hand-off views beyond
``make views-check``, and the clock leaf's own fix.
