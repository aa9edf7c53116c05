Hand-off views and reports
==========================

Release 1.0 (run clean-2)
-------------------------

``make views NUM_CORES=4 TOP_CORES=4`` ran on run clean-2's build folder
once both levels were routed and signed off, beside the project's own
checks, and took 23 min. It wrote every view of both levels into
``build/views`` and the transition and trunk-layer reports into
``build/views/LEVEL/reports``. The top's slice models, which its flow and
sign-off read, now carry the routed slice's wires (commit b20fedd). Every
view check passes but the top's Liberty:

.. list-table::
   :header-rows: 1

   * - view
     - tolerance (ps)
     - outputs off
     - inputs off
     - verdict
   * - ``tac_slice_slow``, ``_fast``, ``_typical``, ``_fast_aged``
     - 34.7, 14.2, 16.3, 19.8
     - 0 of 31
     - 0
     - pass
   * - ``tac_top_slow``, ``_fast``, ``_typical``, ``_fast_aged``
     - 44.7, 18.4, 21.2, 26.8
     - 12 of 753 (``scan_out[0]`` to ``[11]``, +72.5 ps at SS)
     - 0 of 1,236
     - FAIL

The twelve outputs are the slices' scan outputs, whose paths lie almost
wholly inside a slice. The top's view reads the slices' hand-off models,
which carry the grade's derates as annotated delays. The top's sign-off
reads the flow's slice models, which carry none, and its arrival at these
outputs comes out 72.5 ps earlier at SS (958.1 ps against 1,030.6 ps), about
the grade's late derate on the part of the path inside the slice. Paths
through a slice are therefore timed optimistically in the top's sign-off.
Flat timing, which derates every cell of both netlists, is the reference
for them until the flow's models carry the derates too. The mechanism in
sign-off was not traced further.

Transition report (excerpt)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/views/LEVEL/reports/transition.rpt``; the three modes give the same
figures. Clock limit 50 ps and data limit 80 ps at SS; the Liberty's own
limit is 320 ps on every cell.

.. list-table::
   :header-rows: 1

   * - level, corner
     - clock pins, worst (ps), over 50
     - data pins, worst (ps), over 80
     - over the Liberty's limit
   * - slice, SS
     - 5,026, 53.4, 3
     - 139,300, 124.9, 26
     - 0
   * - slice, TT / FF
     - 49.3 / 48.3
     - 113.8 / 108.4
     - 0 / 0
   * - top, SS
     - 8,466, 97.1, 585
     - 100,616, 661.8, 6,218
     - 279 data pins
   * - top, TT / FF
     - 93.4 / 92.5
     - 644.4 / 636.8
     - 245 / 225 data pins

Trunk-layer report (excerpt)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/views/LEVEL/reports/trunk_layers.rpt``; it reads the layout only.

::

    tac_slice trunk nets, 213, at least 90% of the wire beyond the stubs on M4, M5:
      wire of all 213 trunk nets: M2 51.5, M3 184.8, M4 3272.7, M5 3083.0 um (3.6% below M4, stubs included)
      FAIL  75.3%  trunk   52.0  stubs   7.0  off   17.1 um    4 loads  clock_split_net_43
    tac_slice leaf nets, 548: M2 3246.2, M3 3240.9, M4 398.0, M5 28.2 um (93.8% below M4)
      FAIL  21.8%  trunk    6.5  stubs   4.8  off   23.4 um    2 loads  clock_split_net_47
    tac_top trunk nets, 13, all wire beyond the stubs on M6, M7:
      wire of all 13 trunk nets: M2 1.6, M3 3.6, M4 5.6, M5 10.7, M6 564.3, M7 207.5 um (2.7% below M6, stubs included)
      FAIL  36.6%  trunk    0.5  stubs   2.1  off    0.9 um    1 loads  clk
      FAIL  91.3%  trunk   25.9  stubs   2.4  off    2.5 um    1 loads  clock_arm_1_2

Run clean-1
-----------

``make views TOP_CORES=2 NUM_CORES=2`` ran on a copy of run clean-1's build
folder (both levels routed and signed off at af7e110), from this branch. The
views are written from the final databases as they stand. An earlier
``make views`` depended on ``slice-final`` and ``top-final``, and on this
folder it would have rebuilt both levels from their floorplans, because the
shared scan swap script changed after af7e110 and sits in both floorplan
stamps. Views of a layout that sign-off never saw would have gone out
unchecked, so ``make views`` no longer starts the flow.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - slice views (four Liberty sessions, three SDC sessions)
     - 4 min
   * - top views
     - 5 min
   * - transition and trunk-layer reports of both levels (18 sessions)
     - 11 min 30 s
   * - ``make views-check``
     - 1 min 51 s

Derates in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first slice models came out 43 ps faster than sign-off on the outputs
and 50 to 70 ps short on the input setup arcs, and the fast and fast-aged
models differed only in their names: ``write_timing_model`` ignores
``set_timing_derate``. The models now take the grade's derates of their
corner and mode as annotated delays (SDF written, scaled and read back). In
the slice, 155,110 of 155,347 cell arcs and every wire are annotated; the
237 left are the cells at the ports. In the top, 68,295 of 70,897 cell arcs
and 68,230 of 72,003 wires are annotated. The rest are the cells at the
ports, the slices' own arcs, and 513 clock-tree buffers whose names carry an
escaped slash and bracket, which the SDF reader does not find (open).

Liberty against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Largest differences, model less sign-off, in ps (outputs: arrival; inputs:
setup against sign-off's requirement, for the ports that sign-off lists).

.. list-table::
   :header-rows: 1

   * - view
     - tolerance
     - outputs
     - inputs
     - verdict
   * - ``tac_slice_slow``
     - 34.4
     - +7.6
     - -11.0
     - pass
   * - ``tac_slice_fast``
     - 14.1
     - +7.0
     - -5.7
     - pass
   * - ``tac_slice_typical``
     - 16.2
     - +9.2
     - -7.4
     - pass
   * - ``tac_slice_fast_aged``
     - 19.6
     - +5.8
     - -5.8
     - pass
   * - ``tac_top_slow``
     - 51.6
     - +154.4 (12 ports), else within +14.1
     - -21.4
     - FAIL
   * - ``tac_top_fast``, ``_typical``, ``_fast_aged``
     - 20.3, 23.9, 29.9
     - about +74, +95, +78 (the same 12 ports)
     - within tolerance
     - FAIL

The 12 top outputs are the slices' scan outputs (``scan_out[0]`` to
``scan_out[11]``). The top's flow and its sign-off read the slice models in
``build/tac_top/slice``, which ``top-slice-views`` writes. Those sessions
extracted the slice's wires, but ``extract_parasitics`` does not annotate the
timer, and a SPEF was never written and read back, so the models held no
wire delay at all. The slice's latest clock arrival is 251.8 ps in them
(``max_clock_tree_path``, no derate), 309.1 ps in a model written from the
routed SPEF, 339.7 ps in the hand-off model with its derates, and 330.2 ps
in the slice's own sign-off (latest register, mean of early and late). The
top's flow and sign-off of runs up to top-s6e therefore timed every path
through a slice too fast. An earlier reading of this gap blamed the cuts'
resistance. A test showed that setting it, as sign-off does, leaves the
extracted SPEF unchanged. The views script now writes the SPEF and reads it
back (commit b20fedd), and the next top run is balanced to the corrected
models.

Transition report (excerpt)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/views/LEVEL/reports/transition.rpt``; the three modes give the same
figures. Clock limit 50 ps and data limit 80 ps at SS; the Liberty's own
limit is 320 ps on every cell.

.. list-table::
   :header-rows: 1

   * - level, corner
     - clock pins, worst (ps), over 50
     - data pins, worst (ps), over 80
     - over the Liberty's limit
   * - slice, SS
     - 4,939, 92.2, 38
     - 139,355, 148.0, 32
     - 0
   * - slice, TT / FF
     - 84.8 / 82.6
     - 137.1 / 132.5
     - 0 / 0
   * - top, SS
     - 8,133, 170.9, 371
     - 107,092, 579.7, 5,189
     - 287 data pins
   * - top, TT / FF
     - 164.2 / 161.3
     - 568.4 / 564.0
     - 205 / 186 data pins

The slice's 32 data pins and 3 clock pins over 80 ps are sign-off's 35. The
top's clock count is one more than run clean-1's own check (370), because
the report reads the hand-off slice models, whose pins load the tree a
little differently. Histogram of the slice's data pins at SS:

::

    <20      <40      <60      <80      <100     <120     <160     <200     >=200
    40729    69896    28504    194      14       16       2        0        0

Trunk-layer report (excerpt)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/views/LEVEL/reports/trunk_layers.rpt``; it reads the layout only.

::

    tac_slice trunk nets, 177, at least 90% of the wire beyond the stubs on M4, M5:
      wire of all 177 trunk nets: M2 43.3, M3 176.7, M4 2866.1, M5 2777.1 um (3.8% below M4, stubs included)
      FAIL  45.6%  trunk   15.3  stubs   7.7  off   18.3 um    6 loads  clock_split_net_37 (M2 4.2, M3 21.8, M4 15.3)
    tac_slice leaf nets, 497: M2 3245.4, M3 3353.2, M4 407.6, M5 31.3 um (93.8% below M4)
    tac_top trunk nets, 13, all wire beyond the stubs on M6, M7:
      wire of all 13 trunk nets: M2 39.7, M3 20.7, M4 216.6, M5 214.7, M6 291.5 um (62.8% below M6, stubs included)
      FAIL   0.0%  trunk    0.0  stubs   9.5  off  114.9 um    5 loads  clock_tap_0 (M2 8.7, M3 0.6, M4 73.0, M5 42.1)

Both reports fail as in run clean-1: the slice's transition on 38 clock pins
and its trunk rule on 4 trunk and 5 leaf nets, the top's on 371 clock pins
and 11 of 13 trunk nets. The top's trunk carries no M7 at all.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - Liberty pins
     - ``tac_slice_slow.lib`` without ``out_valid``
     - FAIL, out_valid (output) is not in the Liberty
   * - Liberty timing
     - the flow's slice model at SS
     - FAIL, 31 output arcs (out_residue[0] -114.6 ps) and 3 setup arcs (rst -84.3 ps) off
   * - abstract and database
     - ``acc_data[0]`` moved up 0.5 um in the LEF
     - FAIL, 1 pin differs from its port
   * - abstract and GDS
     - the same LEF; a LEF 142.00 um wide
     - FAIL, pin rectangle not in the layout and no label; die area differs
   * - RC corners
     - rules with a second density model
     - FAIL, holds more than one RC corner
   * - transition report
     - a SPEF that does not exist
     - FAIL, every session stopped at "no SPEF" (the summary counted them as 9 of 18, a count since corrected); ``make views`` stops
   * - transition and trunk layers
     - run clean-1's layouts
     - FAIL, as above

Not checked
~~~~~~~~~~~

- Hold arcs of the models are not compared with sign-off, and only the input
  ports that start an endpoint's worst path in sign-off are compared.
- The abstract's obstructions are held against the database's macros, not
  against the GDS.
- The top's models still miss the derate of 513 clock-tree buffers.
