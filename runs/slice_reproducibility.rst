Slice reproducibility (runs slice-s5 and clean-1)
=================================================

Run clean-1 built the slice from a clean checkout of af7e110 in an empty
build folder and did not reproduce run slice-s5, which had finished the same
flow files in a long-lived folder. Sign-off found 35 slew pins over 80 ps at
SS (worst 148.0 ps) in clean-1 against 16 (worst 123.3 ps) in slice-s5. We
compared the two folders stage by stage, on copies of their stamps, logs and
databases.

First stage that differs
------------------------

The stage stamps of the two folders are identical, so every input that the
stamps hash was the same. Synthesis gave the same netlist: with the folder
paths taken out, ``1_2_yosys.v`` matches byte for byte, and the netlists
written from both ``1_synth.odb`` are identical (35,195 cells).

The floorplan stage is the first to differ. Its setup repair ran with other
margins. In slice-s5 (``2_1_floorplan.log``, 25 December, 20:37)::

    repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -verbose
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

and in clean-1::

    repair_timing -setup_margin 8 -hold_margin 15 -repair_tns 100 -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -verbose
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT

The netlists written from the two ``2_1_floorplan.odb`` differ in one cell
(``_60214_`` is NAND2x1 in slice-s5 and NAND2x1p5 in clean-1) and one pin
swap (``_60317_``, B1 and B2). Every later stage differs from there on.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run slice-s5
     - run clean-1
   * - synthesis
     - cells
     - 35,195 (same netlist)
     - 35,195
   * - floorplan
     - cells changed by the setup repair
     - 2 (two VT swaps)
     - 3 (one sized up, two VT swaps)
   * - placement
     - cells and SRAMs, HPWL after detailed placement
     - 39,287, 150,991.5 um
     - 39,220, 151,015.3 um
   * - clock tree
     - cells and SRAMs
     - 44,750
     - 44,495
   * - global routing
     - wire length
     - 276,222 um
     - 275,742 um
   * - detailed routing
     - wire length
     - 213,041 um
     - 213,516 um
   * - ECO stage
     - setup endpoints repaired, nets routed again, SLVT swaps
     - 158, 761, 10 (setup +2.3 ps)
     - 171, 717, 5 (setup +4.1 ps)
   * - sign-off
     - slew pins over 80 ps at SS (worst)
     - 16 (123.3 ps)
     - 35 (148.0 ps)

Cause
-----

The flow's floorplan stage repairs setup with ``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN``, which ``flow/tac_slice/config.mk`` sets in its CLOCK
TREE section. The floorplan stamp held the FLOORPLAN section but not that
one. When commit 6c20c41 (25 December, 23:10) changed the margins from 0 and
10 ps to 8 and 15 ps, only the stamps from the clock tree on changed. The
folder of slice-s5 therefore kept the floorplan and placement made from 20:37
to 20:44 that day, and its clock tree (26 December, 00:55), routing and ECO
stage were built on them. In that folder the results from synthesis to
placement all carry the time 20:45:14, at which their stamps were first
written, so they were taken as up to date rather than made again.

The margins alone account for the floorplan. We ran the floorplan stage of
af7e110 again on clean-1's synthesized database: with margins of 0 and
10 ps it gave slice-s5's floorplan netlist exactly, and with 8 and 15 ps
clean-1's. Global placement of af7e110 on slice-s5's own floorplan, run on
2 threads, then wrote a database identical byte for byte to slice-s5's, which
was made on 5. Within the steps that we ran again, the margins are the only
difference.

The top's floorplan stage reads other sections in the same way. Its
``fastroute.tcl`` takes ``MIN_CLK_ROUTING_LAYER`` from the CLOCK TREE section
and ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` from the ROUTING section,
and its setup repair takes ``HOLD_SLACK_MARGIN`` from CLOCK TREE.

Ruled out
---------

- Thread count. The stages of slice-s5 ran on 5 threads up to placement, 8 for the clock
  tree and routing and 6 for finishing, and clean-1 on 6 throughout. The
  floorplan reruns above used 1 and 2 threads. Global placement from
  clean-1's floorplan on 1 and on 2 threads wrote a database identical byte
  for byte to clean-1's, which was made on 6. On the flow's own small example
  (gcd), the clock tree, global routing and detailed routing also gave
  identical databases on 1 and 2 threads.
- The clock period given to synthesis. The folder of slice-s5 held a
  ``clock_period.txt`` of 620 ps, written at 20:34 by a run that is not on
  record, while the SDC sets 909 ps. The flow rewrites that file only when
  the SDC is newer than it. ABC got ``-D 620`` there and ``-D 909`` in
  clean-1, but the speed script has no delay target, so the netlists are the
  same.
- Scripts outside the stamps. Every project script that a stage sources is
  hashed by that stage's stamp or an earlier one, among them
  ``clock_wires.tcl`` (sourced by ``clock_sinks.tcl``), the grade set-up
  (sourced by the SDCs and by the top's ``repair.tcl``) and the top's
  ``clock_report.tcl``. The cell lists given on the command line are in the
  synthesis stamp.
- Tool versions. Both runs used the same installation, which predates the
  first slice run, and both logs name Yosys 0.69.

Fix
---

The floorplan stamps now hold every section that their stage reads: FLOORPLAN
and CLOCK TREE for the slice, and FLOORPLAN, CLOCK TREE and ROUTING for the
top. We checked this on scratch copies of the tree. Before the fix, setting
the slice's ``SETUP_SLACK_MARGIN`` to 0 or the top's ``MAX_ROUTING_LAYER`` to
M6 left both floorplan stamps as they were. After it, make rewrote each with
``floorplan: inputs changed``.

A change in these sections now redoes the floorplan and placement too (about
7 min for the slice and 13 min for the top in run clean-1). The new stamp
text also differs from every existing stamp, so the next make in any folder
redoes both levels from the floorplan. For the folder of slice-s5 that
replaces the stale floorplan.

Not checked
-----------

- No stage past global placement was run, so we have not shown that the
  folder of slice-s5, redone from its floorplan, gives clean-1's figures.
- Whether the slice's clock tree, routing and ECO stage follow the thread
  count on this design. The gcd check covers 1 and 2 threads only, and the
  remark in the Makefile that the top's routing follows its thread count was
  not tested either.
- Where the 620 ps clock period came from.
- The scripts and platform files of the flow installation are in no stamp,
  so a new installation would redo no stage.
- The top's build folders were not compared.
