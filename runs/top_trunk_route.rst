Top: the clock trunk off M4 and M5, two trials
==============================================

Run clean-12 (release 1.6) left two of the top's trunk nets below M6 away
from their pins, where release 1.4 had one net with 0.4 um:

.. code-block:: text

   FAIL  96.6%  trunk   35.9  stubs   2.0  off    1.3 um    4 loads  clock_tap_1 (M2 0.0, M3 0.5, M4 2.4, M5 0.4, M6 8.4, M7 27.5)
   FAIL  99.2%  trunk  153.2  stubs   3.8  off    1.3 um    3 loads  clock_branch (M3 0.1, M4 1.2, M5 3.7, M6 153.2)

Cause
-----

We read the two nets' wires and guides in run clean-12's routed top.

- ``clock_branch`` changes M6 tracks three times on its west half through
  short M5 jogs (0.13 um at x = 240.6 um, 0.64 um at 196.5 um, 0.26 um at
  192.8 um) and rises 1.9 um on M5 at the clock column to reach its M6 track,
  0.27 um of it beyond the pin stubs.
- ``clock_tap_1`` steps between two M6 tracks through 1.1 um of M4 at x =
  248.3 to 249.4 um, next to the clock column.

The ECO's global route had already put both nets on M4 and M5 there, since
clock nets route from M4 up (``MIN_CLK_ROUTING_LAYER``): the branch's guides
hold M4 at x = 238.8 to 240.0 um and M5 from 121.4 to 123.7 um at the clock
column. The detailed router also jogs on M5 outside its guides (the jog at
196.5 um lies next to an M7 guide at 198.4 um). M6 is full in the spine's
middle: in a reading of the routed top between x = 160 and 330 um and
y = 118 and 126 um, no M6 track is free for more than 48 um between the
clock column and the west arm's end. A layer range for clock nets holds
every clock net alike, and no guide holds the detailed router, so the trunk
has to be routed before the nets that fill those tracks.

Trial top-a1: the trunk routed again after the ECO
---------------------------------------------------

Commit 44cd7ae routed the eight trunk nets again on run clean-12's routed
top, in a copy that kept every other net's wires as obstructions and
blocked M2 to M5 beyond 0.8 um of a trunk pin, and put the new wires in
place of the old ones. Every trunk net then passed, with 0 markers, but the
branch went round the other nets 8 to 11 um north of the spine's middle,
with 196.1 um of wire (39.1 um on M7) against 158.2 um, and its far arm
buffer read 83.9 ps at SS:

.. code-block:: text

   83.9 ps clock_arm_0_1_buffer/A (BUFx16f_ASAP7_75t_L) on clock_branch
   72.3 ps clock_arm_2_1_buffer/A (BUFx16f_ASAP7_75t_L) on clock_branch

That is worse than release 1.4's worst clock pin (74.3 ps), so the trial
was not signed off.

Run clean-13: the trunk routed first
------------------------------------

Commit 36d5353 routes the trunk first, on the ECO's global routes
(``flow/tac_top/trunk_route.tcl``). A copy of the top holds only the
cells, the supply, the crossing nets' track blockages and the trunk nets,
with M2 to M5 blocked beyond ``TOP_TRUNK_PIN_REACH`` (0.8 um) of a trunk
pin, and the router lays the trunk there. The ECO's detailed routing
(``eco_route.tcl``) then holds the trunk nets as special nets with the same
shapes, which the router keeps clear of and leaves alone, and wires them
again afterwards (``trunk.tcl``). The stage stops if the trunk's routing
leaves a marker: its count reads 15 on the ECO's fifth-pass marker report
of run clean-12 and 0 on the trunk's own.

On run clean-12's ECO global routes the trunk routed with 0 markers and
passed the trunk-layer check, the branch with 152.5 um, all on M6 beyond its
stubs. A trial detailed routing of the 7,635 nets that cross the spine's
middle around the held trunk went from 3,761 violations to 0 in five passes,
and the trunk's 298 special boxes were unchanged.

Run clean-13 continued run clean-12's build folder from the ECO's
detailed routing at commit 36d5353 (``make top-final TOP_CORES=12``; the
ECO's repair and global routing did not change), and was signed off with
``signoff run signoff/tac_top.toml``. The ECO's detailed routing took
1 h 23 min to 0 violations (12,206 after its first pass), and the swaps
made 1,711 slew and 68 setup changes (+4.1 ps in the flow's view).

Sign-off: SIGNOFF FAIL, 24 checks pass; routing and drc fail, and ir, lvs,
electrical and levels are open under their rows.

.. code-block:: text

   fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: clock_arm_1_1 and net19495 at 245.214 121.563 um
   fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clock_tap_1 and configuration/_00751_ at 256.347 121.675 um
   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (245.21, 121.56) in tac_top
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (256.35, 121.68) in tac_top

Both markers lie at a trunk pin's via stack and a net that the router laid
next to it while the trunk was held. The router reported no violation
there, so it did not hold the corner rule against the special wiring; among
ordinary nets it did (run clean-12: no such marker).

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-12 (release 1.6)
     - trial top-a1
     - run clean-13
   * - trunk layers
     - 2 of 9 nets, 1.3 um each
     - pass
     - pass (``clock_branch`` 152.5 um on M6)
   * - clock pins over 50 ps at SS (own report)
     - 9, worst 72.1 ps
     - 9, worst 83.9 ps
     - 8, worst 76.7 ps (``clock_arm_0_1_buffer/A``)
   * - data pins over 80 ps at SS
     - 1,655, worst 357.6 ps
     - 1,655, worst 357.7 ps
     - 1,642, worst 363.5 ps
   * - routing and DRC markers
     - 0
     - not run
     - 2 (corner spacing, M2 and M3)
   * - setup, hold at SS and FF (aged)
     - +4.2 ps, +13.3 ps
     - not run
     - +5.2 ps, +12.8 ps
   * - port skew at SS (45.5 ps allowed)
     - 43.5 ps
     - not run
     - 40.0 ps
   * - flat timing
     - pass, latest register 573.6 ps, 49.3 ps across the slices
     - not run
     - pass, latest register 577.8 ps, 55.1 ps across the slices

Scan (17 chains, 1,723 shifts), SLVT (8.63%), the floorplan check and
``make ir-top`` (1.23% and 1.16%) pass on run clean-13. Its far arm buffer
reads 76.7 ps although the branch is as long as in run clean-12 and lies on
M6 alone; the neighbours that the router put on the tracks beside the held
branch were not read. The views were not written.

Trial top-b1: the held trunk grown by 20 nm
-------------------------------------------

Commit 6af8c29 takes run clean-13's flow and holds every metal shape of
the trunk on M2 and above twice while the other nets are routed: as it is,
and as a box grown by ``TOP_TRUNK_HALO`` (0.02 um) on each side, except
over a slice (``flow/tac_top/trunk.tcl``). The other nets then keep at
least 38 nm from a trunk via stack on M2 and M3, against a corner spacing
of 20 nm. On M6 and M7 a box wider than 32 nm takes the wide metal spacing
of 72 nm, so the track next to a trunk wire stays empty and the next one
stays free.

The machine was new and its build folder empty, so the trial ran on a top
built only to try this: synthesis to global routing at commit 64b7d90 on
seven threads, with the slice views written from the slice's clock-tree
database (``4_cts.odb``) while the slice was routed, and that global route
(``5_1_grt.odb``) taken in place of the ECO's, so it had neither the
first detailed routing nor the ECO's repair and swaps. ``trunk_route.tcl``
and ``eco_route.tcl`` of commit 6af8c29 and the slice's ``eco_finish.tcl``
then ran on it. Its figures therefore show the mechanism, not a layout of
main.

- The trunk routed in the copy with 0 markers; 405 shapes were grown.
- The detailed routing of the other nets (2 h 24 min on seven threads)
  went from 12,092 violations after its first pass to 2 after the
  fifteenth and 1 after the thirtieth, its last:

  .. code-block:: text

     violation type: Short
         srcs: net:configuration/_01264_ net:clock_tap_1
         bbox = (246.9460, 121.9140) - (246.9830, 121.9160) on Layer M2

  ``clock_tap_1`` runs on M2 for 1.6 um between the tap buffer and
  ``clock_registers_1_buffer/A``, over the NAND2 ``configuration/_10096_``
  that stands between them, and the grown box covers the access to that
  cell's B pin. The router could not reach the pin elsewhere.
- The marker's box reaches 2 nm into the 20 nm growth, so once the trunk
  is wired again that wire lies 18 nm beside the real ``clock_tap_1``
  shape, the M2 spacing. The corner rule round the trunk's via stacks was
  not checked on this database: the router's checker (``drt::check_drc``)
  wrote no marker there, and none either on a copy with that NAND2 moved
  54 nm onto its wires, so its reading is not used. Sign-off did not run.
- The trunk-layer check passes (``clock_branch`` 153.0 um on M6 beyond its
  stubs).
- Every net beside ``clock_branch`` on M6 lies 96 nm from it, the second
  track (``group_seq/net2099`` for 53.1 um the longest). The branch's
  extracted capacitance is 24.0 fF, 9.9 fF of it to other nets. Its two arm
  buffers are not among the clock pins over 50 ps at SS. The one trunk net
  beside another at 32 nm is ``clock_arm_0_1``, next to ``clock_tap_0`` for
  35.3 um, since the two were routed together in the copy with no rule
  between them.
- The clock-transition report reads 10 clock pins over 50 ps at SS, worst
  61.4 ps (a pad buffer on a register net of tap 1), then five loads of
  ``clock_tap_0`` and ``clock_tap_2`` (50.0 to 54.1 ps) and four feeds of
  the west column's gates (50.3 to 52.2 ps). The data pins
  (4,971 over 80 ps, worst 370.9 ps) are without the ECO's slew repair and
  swaps and do not compare with a release.

Outcome
-------

No run meets all of the trunk-layer check, the worst clock pin of release
1.4 (74.3 ps) and a clean DRC, so main keeps release 1.6's flow and the
trunk-layer check stays open. The stages of trial top-b1 are at commit
6af8c29, run clean-13's at commit 36d5353 and trial top-a1's at commit
44cd7ae; none is in main's build. Trial top-b1 shows that the grown trunk
keeps the branch's neighbours a track away and its arm buffers under 50 ps,
but its growth must not cover another cell's pin access. On the same
copy, the trunk's own routing with ``TOP_TRUNK_PIN_REACH`` at 0.3 um and a
96 nm spacing rule on M6 and M7 between the trunk nets read 8 markers
after its first pass and stood at 1 from its second to its sixteenth,
where it was stopped, so a trunk that rises at its pins is harder for the
router than the 0.8 um reach (0 after the second pass). Next to try: no
growth where it would cover another cell's pin, the spacing rule between
trunk nets, and then main's top laid out from synthesis with the ECO of
commit 6af8c29 and signed off.

The slice's sign-off was run again at commit b96a8af with the slice's
unchanged database and views: SIGNOFF OPEN, 27 checks pass, its slews alone
open (69 pins at SS), and its figures equal run clean-11's.
