Slice ECO: the reroute's last markers (runs slice-f1 to slice-f4)
=================================================================

Run clean-3 (``clean_checkout.rst``) routed the slice of commit 4cab8a4
without violations, and its ECO stage then stopped converging. This record
reads that stage's routing, locates its last markers, and gives the changes
that followed. Runs slice-f1 and slice-f4 start from run clean-3's routed
database (``5_3_fillcell.odb``), which a clean checkout of that commit
rebuilds, and runs slice-f2 and slice-f3 from run clean-2's ECO result;
they use eight threads unless stated.

What the ECO did in run clean-3
-------------------------------

``eco.tcl`` extracts the routed block, repairs slews (10% margin) and
setup (40 ps margin) on that extraction, legalizes, routes the nets of every
new, resized or moved cell again globally, between
``global_route -start_incremental`` and ``-end_incremental``, and then
routes the whole block again in detail from those guides::

    [INFO RSZ-0034] Found 27 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 27 nets.
    [INFO RSZ-0094] Found 187 endpoints with setup violations.
        final |       0 |     368 |        0 |      1 |    41 |    +0.0% |   40.144 | ...
    [INFO FLW-0964] 927 nets routed again.

The detailed router's markers by iteration (the log's ``Number of
violations``):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 18
     - 19 to 40
     - 41 to 43
   * - markers
     - 8,532
     - 1,022
     - 728
     - 136
     - 82
     - 77 down to 3
     - 3
     - 4

The last ones were M4 shorts and an M4 spacing marker::

    Viol/Layer          M2     M4
    Metal Spacing        1      1
    Short                0      2

The router writes its marker report only at its end, so run clean-3 gave no
locations. The routing stage of the same run had a single M4 spacing marker
from its 10th iteration to its 26th, between
``bank_arrays[1].component_arrays[0].sums.array`` and the net on its
``wen_in`` pin, at (39.54, 35.38) um, and cleared it in its 27th.

Run slice-f1: where the markers are
-----------------------------------

Run slice-f1 repeats the ECO stage of commit 4cab8a4 with a marker report
after every iteration. It reproduces run clean-3 exactly (the same repair,
927 nets, 8,532, 1,022, 728, 136 and 82 markers in the first five
iterations), and was stopped after its sixth iteration. Of the 77 markers
then left, 70 lie within x 36.9 to 39.9 um and y 34.7 to 39.2 um, at the
north-west corner of ``bank_arrays[1].component_arrays[0].sums.array``
(x 39.474 to 47.834 um, y 2.16 to 35.76 um), where the channel that faces
its pins opens into the logic above the SRAM strip; five lie at the same
corner of ``bank_arrays[0].component_arrays[2].sums.array`` (x 102.96 um)
and two elsewhere (38 on M4, 17 on M3, 14 on M2, 2 on M5, 6 on vias). They are shorts, spacing and end-of-line markers on M2
to M5 between signal nets, the SRAM's own pins and obstructions
(``wen_in``'s net ``net33415`` among them), the supply rails, and clock
nets that carry the tree's spacing rule (``clock_split_net_126``,
``clock_fork_net_9_0``, ``clock_split_net_43``)::

    Short          srcs: inst:bank_arrays\[1\].component_arrays\[0\].sums.array net:net33643
                   bbox = (39.4740, 35.7480) - (39.4790, 35.7600) on Layer M2
    Metal Spacing  srcs: net:net33706 net:clock_split_net_126
                   bbox = (38.1490, 36.7440) - (38.1500, 36.7680) on Layer M4
    Short          srcs: net:net33415 net:net33288
                   bbox = (39.2350, 35.9820) - (39.5510, 36.0000) on Layer M2

Run slice-f1's later iterations were not run; that the three markers of
run clean-3's 19th to 43rd iterations are among these is likely, given the
layer and the routing stage's marker at the same corner, but it was not
seen.

The cause as read
-----------------

Every net of the SRAM pair's pins leaves the channel through its north end,
and the tree's clock nets to the SRAMs' clock pins enter it there with
twice the spacing. The ECO's incremental global route puts the guides of
the 927 changed nets over the old routes of all the others without moving
any of those, so the corner's guides stay as full as the first global
route left them, and the detailed router works inside them.

Routing the markers' nets again: runs slice-f2 and slice-f3
-----------------------------------------------------------

A stage that routes only a few nets again, keeping every other wire, was
tried twice, since the last markers, and the slews that the reroute leaves,
concern few nets. Both took a routed database into a new session, removed
the chosen nets' wires, took the guides off every other net and ran the
detailed router (two threads):

- Run slice-f2 repaired slews on run clean-2's ECO result and its
  extraction, with every placed cell locked: 23 slew violations, 12
  buffers, one resized cell, 20 nets routed again. Its first iteration
  ended at 991 markers, 329 M1 and 520 M2 spacing markers among them::

      Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
      CutSpcTbl            0      0      0      0      4      0      1      0
      EOL                  0      1      0      3      0      1      0      0
      Metal Spacing      329    520      0      7      0      4      0      0
      Recheck              0      2      0      5      0      0      0      0
      Short                0     29      2     32      3     10      0      5
      eolKeepOut           0      9      0     15      0      9      0      0

- Run slice-f3 routed one two-pin net near the block's middle again on the
  same database, and nothing else. Its first iteration stood at 326 markers
  at 40% of the die.

So in this version of the detailed router, a new session that routes over
kept wires reports hundreds of markers on wires it was not given, as runs
slice-e7 and slice-e8 found with 635 and 1,588 nets, and it cannot clear
them, since those wires have no guides. Routing the markers' nets again was
therefore not put into the flow. (A router run with no guides at all stops
with ``DRT-0626``, so the markers of the unchanged database could not be
read that way.)

Run clean-4's ECO: the new global route
---------------------------------------

The ECO stage of commit 9e040f3, in run clean-4 (``clean_checkout.rst``:
run clean-3's checkout, moved to that commit, reran only this stage and
those after it), made the same repair as run clean-3 (27 slew violations,
13 buffers; 187 setup endpoints within the 40 ps margin, 368 cells resized,
335 of them to a lower threshold voltage, one cloned; 419 cells new,
resized or moved). The new global route needed extra iterations and ended
with no overflow (M2 42.0%, M3 32.8%, M4 20.9%, M5 9.5%). The detailed
router's markers by iteration:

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
     - 8
   * - run clean-3 (incremental guides)
     - 8,532
     - 1,022
     - 728
     - 136
     - 82
     - 77
     - 77
     - --
     - --
   * - run clean-4 (new global route)
     - 8,880
     - 998
     - 545
     - 12
     - 8
     - 8
     - 1
     - 1
     - 0

Run clean-3's counts after its 6th iteration were not kept (run clean-4
wrote its log over them); it stood at three markers from its 19th
iteration to its 40th. Run clean-4's reroute was clean after its 8th
iteration, 50 min 39 s on eight threads (the machine also ran a CI
rehearsal and two trials meanwhile).

Changes
-------

- ``eco.tcl`` (commit 9e040f3) clears every wire and guide after its
  repair and routes the block globally anew (``pin_access`` and
  ``global_route`` with the flow's arguments), so that every net is spread
  over the changed cells; the detailed router then stops after
  ``ECO_ROUTE_ITERATIONS`` (30; run clean-2's reroute was clean after its
  29th), writes its markers every fifth iteration, and leaves
  ``5_4_eco_route.odb``.
- ``eco_finish.tcl`` (commit a82bf68), a stage of its own, fills the block,
  connects the supplies, writes ``5_4_eco.odb`` and its extraction, and
  counts the reroute's markers, which it leaves to sign-off's DRC. It fails
  on a report line it cannot read (seen on a report with an extra line).
- The SLVT swaps (``eco_swap.tcl``) keep a stage of their own.

Run slice-f4: the ECO at the routing stage's slew margin (stopped)
-------------------------------------------------------------------

Run clean-4's slice leaves 69 pins over 80 ps at SS after the ECO stage,
where run clean-2's left 26: the new global route lays more of the repaired
nets longer than the repair assumed. Run slice-f4 repeated the ECO stage of
commit 9e040f3 on three threads with the routing stage's margins
(``repair_design -slew_margin 25 -cap_margin 20``, as ``route.tcl`` sets for
the repair after global routing): 80 slew violations, 72 buffers in 78
nets, 199 setup endpoints within the margin, 541 cells new, resized or
moved. Its detailed routing stood at 9,012 and 1,021 markers after its
first two iterations when it was stopped, to leave the machine to run
clean-4's sign-off and views. Run again on eight threads afterwards, it
read 9,012, 1,021, 644, 75, 33 and 33 markers in its first six iterations
(run clean-4: 8,880, 998, 545, 12, 8, 8) and was stopped at the session's
end. Whether the wider margin lowers the slews after the reroute, and
whether that reroute converges, is not known.
