Towhee-TAC hand-off views
=========================

``make views`` writes the views of both levels from their final databases,
the ones that ``make signoff`` built and judged, into ``build/views/tac_slice``
and ``build/views/tac_top``. It never runs a stage of the flow. The views of
a layout that sign-off has not seen would go out unchecked, so ``make views``
fails when a final database, GDS, netlist or SPEF is missing, and it is run
after ``make signoff``.

Views
-----

Each level has the files below, named after the level (``tac_top`` shown).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``tac_top.gds``
     - layout, the slices' layout merged in
   * - ``tac_top.lef``
     - abstract: a pin for every port and supply, obstructions over every layer that the block uses
   * - ``tac_top.v``
     - final netlist, the slices as instances of ``tac_slice``
   * - ``tac_top.spef``
     - parasitics of the routed database, the one RC corner of the kit
   * - ``tac_top_slow.lib``, ``tac_top_typical.lib``, ``tac_top_fast.lib``
     - timing model at SS, TT and FF in ``func``
   * - ``tac_top_fast_aged.lib``
     - timing model at FF in ``func_aged``, with the clock cells aged
   * - ``tac_top_func.sdc``, ``tac_top_func_aged.sdc``, ``tac_top_shift.sdc``
     - constraints of each mode, without derates
   * - ``reports/transition.rpt``, ``reports/trunk_layers.rpt``
     - transition and trunk-layer reports of the routed database

The grade set-up goes into ``build/views/grade`` and serves both levels.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an openroad session of
its own, with only that corner's cells loaded. With several corners in one
session the fast model would get the slow delays. The session reads the
level's SPEF and the mode's SDC, and the top's session reads the slices'
models of the same name. The port driving cell is left out of the
constraints, because the model would count it into every arc (25 ps on
``clk``), so the integrator's own driver applies at the ports.

The models carry the grade's derates of their corner and mode, as sign-off
applies them. ``write_timing_model`` ignores ``set_timing_derate``, so every
cell arc and wire is written to SDF, scaled by its early and late factor and
read back as an annotated delay before the model is written. The fast and
fast-aged models differ only in their clock cells (1.05 and 1.113 late). A
level that reads the models must therefore leave their instances out of its
own cell derates, for example::

    set_timing_derate -early -cell_delay 1.0 [get_cells -hierarchical -filter "ref_name == tac_top"]
    set_timing_derate -late -cell_delay 1.0 [get_cells -hierarchical -filter "ref_name == tac_top"]

Three kinds of delay stay underated, so the models are slightly optimistic
there:

- the cells at the ports and the wires to output ports, which are left to the
  delay calculator so that the tables follow the port's slew and load (one
  cell at each end of an arc);
- the wires from input ports, annotated as calculated;
- in the top, the clock-tree buffers whose names carry an escaped slash and
  a bracket (``clkbuf_2_2_0_ks_queue\/store\[9\].slot_clk``), which the SDF
  reader does not find. Each session logs the annotated share
  (``report_annotated_delay``).

The top's own flow and sign-off read other slice models, written by
``make top-slice-views`` into ``build/tac_top/slice``. Sign-off's sdc check
wants a derate of at least 5% on every cell, the slice's included, so the
top derates those models as cells, and their delay arcs carry no derate of
their own. The top derates no timing check, though, so each model's setup
and hold arcs are taken from a second model of the same corner written with
the grade's derates as above (``func``; ``func_aged`` for the fast model),
by ``flow/common/model_checks.tcl``, which stops on any difference between
the two models but their values. The top's cell factor on a delay arc
stands for the slice's cell, wire and clock derates together, which on
``scan_out[0]`` in run clean-2 came to 1.144 against the top's 1.113.

Parasitics
~~~~~~~~~~

The ASAP7 platform has one set of extraction rules
(``rcx_patterns.rules``, one density model), so there is one RC corner.
Sign-off extracts that one corner for SS, TT and FF alike, and the SPEF view
is the same extraction. ``make views-check`` fails if the rules file holds
more than one corner.

Constraints
~~~~~~~~~~~

The mode SDC files are written by ``write_sdc`` from the project's mode
constraints, so they stand alone: the grade's values, the port budgets and
the reference register of each budget are written out. The derates are
removed, so ``func`` and ``func_aged`` differ only through the grade file of
their corner. The budgets count from a register clock pin inside the level
(``-reference_pin``), which exists only where the netlist is read. An
integrator who reads the timing model in its place sets the budgets of the
level above.

Grade set-up
------------

``flow/common/grade.tcl`` derives the grade from the installed kit at build
time, as the constraints note gives in its section Grade set-up.
``flow/common/grade_views.tcl`` writes it for other tools. The derate lines
are caught from the very procedure that the flow and sign-off call
(``grade_derate``), once for each role, so that the files cannot drift from
what was signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``grade_slow.sdc``
     - SS, every mode: early 0.95, late 1.113 on cells and 1.05 on nets, SRAM 0.90 and 1.166
   * - ``grade_typical.sdc``, ``grade_fast.sdc``
     - TT, and FF in ``func`` and ``shift``: early 0.95, late 1.05, SRAM 0.90 and 1.10
   * - ``grade_fast_aged.sdc``
     - FF in ``func_aged``: as ``grade_fast.sdc``, and late 1.113 on clock cells
   * - ``grade.toml``
     - the slow corner's voltage and temperature, the derates, the transition limits (80 ps data, 50 ps clock, judged at SS, the kit's 320 ps) and the trunk layers of each level

Each SDC file is plain ``set_timing_derate`` and ``set_max_transition``
lines, in ps as the standard-cell Liberty files. The SRAM's lines name it by
``get_lib_cells``.

Checks
------

``make views-check`` runs on the written views and fails if any check
fails.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - rule
   * - files
     - every view of both levels and every grade file is there and not empty
   * - RC corners
     - the kit's extraction rules hold exactly one corner
   * - Liberty arcs (``scripts/check_view_liberty.tcl``)
     - every bit of the main input bus has a setup arc and every bit of the main output bus a clock-to-output arc
   * - Liberty pins
     - the model's signal pins and directions equal the netlist's ports bit by bit; the supplies (``USE POWER``, ``USE GROUND`` in the abstract) have no arcs
   * - Liberty timing
     - the model in a wrapper with sign-off's port driver and load, against sign-off's timing of the same level, corner and mode, within the tolerance below
   * - abstract and database (``scripts/check_view_lef.tcl``)
     - a pin for each port, each signal pin with the layers and boxes of its port, the abstract's size equal to the die, every macro layer covered by an obstruction
   * - abstract and GDS (``scripts/check_view_gds.py``)
     - the die area equals the abstract's size, every pin rectangle is covered by shapes of its layer, every signal pin carries its label

The timing check compares each output port's arrival in the model with
sign-off's, which is the period plus the reference register's late latency,
less the budget, the setup uncertainty and sign-off's slack. It compares
each input port that sign-off lists as the start of an endpoint's worst path
in the same way, the model's setup covering sign-off's requirement. Sign-off
records the reference register's mean latency *L*, so its late latency is
taken as *L* x 2 *d*\ :sub:`late` / (*d*\ :sub:`late` + 0.95), where
*d*\ :sub:`late` is the clock cells' late derate. The tolerance is

    *L* (*d*\ :sub:`late` - 0.95) / 2 + 2 x 40 ps x (*d*\ :sub:`cell` - 1) + 2 ps,

half the early-to-late spread of the reference latency, the derate missing
from a port cell (up to 40 ps) at each end of an arc, and table
interpolation. It is 34.4 ps at SS for the slice (*L* = 286.7 ps) and 51.6 ps
for the top (*L* = 497.8 ps).

Reports
-------

``make views`` also writes two reports of each level's routed database into
``build/views/LEVEL/reports``. Both scripts are the project's own checks of
``make signoff`` (``make clock-check-slice``, ``make clock-check-top``), which
fail as before. ``make views`` writes their reports whatever the verdict and
stops only when a report could not be written.

- ``transition.rpt`` (``scripts/check_clock_transition.tcl``) times every
  corner and mode in a session of its own and gives clock pins (every input
  on the clock network) and data pins (every other pin, drivers and loads,
  and the ports) separately: the count over the grade's limit at SS (50 ps
  clock, 80 ps data), the count over the Liberty's own ``max_transition`` at
  every corner, the pin with the least margin to it, a histogram and the
  worst pins with their nets. Only clock pins over 50 ps at SS fail the
  check. The session logs are kept in ``reports/sessions``.
- ``trunk_layers.rpt`` (``scripts/check_trunk_layers.tcl``) lists each trunk
  net with its wire by layer and its share on the trunk layers (M6 and M7 at
  the top, M4 and M5 in the slice), and the wire by layer of all leaf nets
  together and of each. It reads only the layout, so it holds for every
  corner and mode.
