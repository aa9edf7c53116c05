Own checks seen to fail
=======================

Each check that the project writes was run once on a damaged input and
failed, as below. The damaged inputs were scratch copies outside the
repository.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - damaged input
     - result
   * - ``scripts/check_floorplan.tcl`` (slice)
     - placed slice with ``acc_data[5]`` moved off the west edge
     - ``FAIL: acc_data[5] is not on the west edge``, exit 1
   * - ``flow/common/check_place.tcl`` (CI gate)
     - placed slice with an SRAM moved off the site grid, its supply pins disconnected, and an SDC naming missing objects
     - four failures: 3 SDC warnings, 4,205 unconstrained endpoints, the SRAM off the grid, 9,845 open supply pins; exit 1
   * - ``scripts/check_top_floorplan.tcl``
     - placed top with one north slice turned to R0, the next moved 5 um east, ``op_valid`` moved to the east edge, an M8 wire on a signal net
     - five failures: orientation, a 16.664 um channel, rows not sharing columns, the pin edge, the signal wire on M8
   * - ``make xcheck``
     - RTL with the reset of ``ks_valid`` removed
     - ``xcheck: FAIL, 1157 unknown samples``
   * - ``make scan-slice``
     - placed slice with the scan inputs of the 100th flip-flop of each chain swapped
     - ``scan: FAIL, 1848 stage faults``
   * - ``make scan-top``
     - placed top with ``scan_in[0]`` of slices 0 and 1 swapped
     - ``FAIL: chain 0 stage 1 (slice[0].slice_unit scan_in[0]) holds 1, expected 0``
   * - ``make slvt-slice``
     - placed slice with 15,550 cells swapped to SLVT
     - ``15566 of 39281 (39.63%, limit 35%)``, ``slvt: FAIL``
   * - ``flow/common/grade.tcl``
     - ``FLOW_HOME`` unset; M6 missing from a copy of the technology LEF; the SEQ SLVT SS Liberty missing; a voltage that cannot be read
     - exit 1 each time, the previous set-up left untouched
   * - stage-count assertions (RTL)
     - the two extra-stage fault patches in ``tests/faults``
     - sign-off ``faults``: both fail the bench
   * - ``make ir-top`` (``scripts/ir_spread.tcl``)
     - routed top of run top-r1 with the bump map's VDD sources deleted; the same top with the limit raised to 5%
     - ``no sources for VDD``, exit 1; with the limit raised, ``PASS, 3.12%``. With the slices' current left at one node (``IR_SPREAD=0``) it gives sign-off's own 5.79% on VDD to the tenth of a millivolt

Shared pin code
---------------

Both floorplan checks take their pin tests from ``scripts/floorplan_checks.tcl``:
``check_pin_edges`` for the edge and layer table and ``check_pin_layers`` for
pins above the top routing layer. The slice's check includes its supply ports
in the second test, and the top's leaves them out, since its supply pins are
on M9.

After ``check_pin_layers`` replaced the two loops, both checks were run the
way ``slice-check`` and ``top-check`` run them, on copies of the databases of
run clean-1, with the scripts before and after the change. The output was the
same line for line. The placed slice and the placed and routed top passed.
The routed slice failed on utilization only (57.7%), because the check is
meant for the placed database. The damaged copies below were made from the
placed databases.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - damaged input
     - result
   * - ``scripts/check_floorplan.tcl`` (slice)
     - ``acc_data[5]`` moved to the east edge
     - ``FAIL: acc_data[5] is not on the west edge (142.476, 52.992)``, exit 1
   * - ``scripts/check_floorplan.tcl`` (slice)
     - the pin of ``out_valid`` on M6
     - ``FAIL: out_valid is on M6, expected M4`` and ``FAIL: out_valid has a pin on M6``, exit 1
   * - ``scripts/check_floorplan.tcl`` (slice)
     - the pin of ``VDD`` on M6
     - ``FAIL: VDD has a pin on M6``, exit 1
   * - ``scripts/check_top_floorplan.tcl``
     - ``op_valid`` moved to the east edge
     - ``FAIL: op_valid is not on the west edge (487.659, 107.648)``, exit 1
   * - ``scripts/check_top_floorplan.tcl``
     - the pin of ``res_valid`` on M8
     - ``FAIL: res_valid is on M8, expected one of M4 M6`` and ``FAIL: res_valid has a pin on M8``, exit 1
