Top: slice models with derated check arcs, and the buses spread over the slices (trials top-u1 and top-u2)
=========================================================================================================

Both trials build the top of this session's commits on run clean-2's routed
slice, as trials top-t4 to top-t7 did (``top_sixth_route.rst``), on six
threads, to global routing and the repair after it. Their figures come
from the project's own timing session on the global routes with sign-off's
constraints (``tac_top_func.sdc`` at SS, ``tac_top_func_aged.sdc`` at FF);
they are not sign-off's. The slice's figures rest on the SRAM's
typical-only model and are estimates.

Slice models: setup and hold arcs with the slice's derates
----------------------------------------------------------

The top derates a slice model as a cell: OpenSTA scales the model's delay
arcs by the top's cell derate, and sign-off's sdc check wants a derate of at
least 5% on every cell, the slice's included. No derate reaches a timing
check, so the setup and hold arcs of a model written without derates carry
none of the slice's own: its clock path inside the slice is taken at its
nominal delay where sign-off of a flat block would take it late for hold and
early for setup, and its data path likewise. A model written with the
grade's derates has them in every arc, and its delay arcs are then derated
twice at the top.

The top's slice models are now merged from two models of each corner
(commit b7c9f1b): one without derates, whose delay arcs and clock-tree arcs
are kept, and one with the grade's derates of that corner (``func``, and
``func_aged`` for the fast model, whose aged clock cells give the longer
hold arcs), written as the hand-off views are, whose setup and hold arcs
replace the first one's (``flow/common/model_checks.tcl``). The script
stops on any difference in the two models' pins, timing groups or table
forms. On run clean-2's slice it takes 408 check arcs of 441 timing groups
in every corner. The first input arcs of the slow model, before and after:

.. list-table::
   :header-rows: 1

   * - arc (``acc_bank``, rise)
     - without derates
     - with the slice's derates
   * - hold, slow
     - 116.3 ps
     - 157.9 ps
   * - setup, slow
     - -79.2 ps
     - -44.2 ps
   * - hold, fast (``func_aged``)
     - 90.2 ps
     - 114.0 ps
   * - setup, fast
     - -73.3 ps
     - -59.7 ps

The top's flow and sign-off read the same models, so the top's own repair
now sees the slices' input checks as sign-off will.

Trial top-u1 (commit b7c9f1b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure (global routes)
     - top-t7 (derated models, slice cell derate 1)
     - top-u1
   * - setup at SS
     - -12.7 ps
     - -1.4 ps, 1 endpoint (``result_out/res_data[104]``)
   * - hold at SS
     - +34.8 ps
     - +26.4 ps
   * - hold at FF, aged clock cells
     - +7.1 ps
     - +7.0 ps, no endpoint short
   * - pins over 80 ps at SS
     - 4,823
     - 4,824 (worst 684.6 ps, ``pass_through/wire15435/A``)
   * - overflow
     - 0
     - 0

The flow's own view after the repair on the global routes (both corners
loaded, the flow's envelope of derates) was -1.40 ps of setup and -12.46 ps
of hold at ``ks_queue/read_pointer[0]`` (46 hold buffers,
``RSZ-0064``), against -12.72 and -12.76 ps in top-t7.

Trial top-u2: the crossing buses spread in height (not kept)
-------------------------------------------------------------

``top_sixth_route.rst`` counted up to 114 nets crossing a slice within a
10 um band, where the global router counts about 70 tracks of M6. Trial
top-u2 added a step to ``repeaters.tcl``: for each slice, the buffer at the
far end of every net that crosses it, in the channel or column beside it,
was moved in height, in order, to at most one in every 0.2 um, each as
little as that allows (a least-squares spread), within the slice's height::

    crossing nets spread: 1346 of 1578 far-end buffers moved, at most 33.4 um

.. list-table::
   :header-rows: 1

   * - figure (global routes)
     - top-u1
     - top-u2
   * - setup at SS
     - -1.4 ps
     - +2.4 ps
   * - hold at SS
     - +26.4 ps
     - +24.7 ps
   * - hold at FF, aged clock cells
     - +7.0 ps
     - -2.1 ps, 1 endpoint
   * - pins over 80 ps at SS
     - 4,824
     - 4,861 (worst 609.0 ps)

The count did not fall, so the step was not kept. Reading the 2,394 nets
with a pin over 80 ps on top-u2's global routes (the project's own session,
``estimate_parasitics -global_routing``) puts the cause elsewhere: 1,606 of
them are repeater-to-repeater nets of one load whose pins lie 140 to 160 um
apart, one slice width and its halos, and 1,074 of those have 140 um or more
of their guides on M6 over the slice. ``net2891`` runs from the buffer
``wire2897`` (BUFx12f) in the channel west of ``slice[2]`` across ``slice[1]``
to ``slice[2]``'s pin ``acc_data[81]``, 158.8 um, and its guides hold 149 um
of M6::

       Cap   Slew  Delay   Time   Description
      32.8   23.8   30.4  664.8 v wire2897/Y (BUFx12f_ASAP7_75t_L)
            122.3   40.1  704.9 v slice[2].slice_unit/acc_data[81] (tac_slice)

In the same session, with M6's resistance set to half of the platform's
value the pin reads 94.1 ps, and with a tenth 69.6 ps. A slice width of
M6, the top's only east-west layer over the slices, between two repeaters
therefore misses the 80 ps limit at SS, and a wire of half the resistance
would not be enough on its own (an estimate, with the platform's layer
values). The
slices have no rows the top could use, so meeting the limit on these nets
takes repeaters within the slice's width: feed-through buffers inside the
slice on the buses that cross it, which changes the slice's ports. That is
the next step and was not started this session.
