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
