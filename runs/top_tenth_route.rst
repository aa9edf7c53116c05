Top: the nets that cross a slice, and the clk pin on M7
======================================================

Most of the top's slew pins in run clean-6 (2,864 over 80 ps at SS) lie on
nets that cross a slice between two repeaters, one in a column or channel on
either side. The specification leaves no room for a repeater inside a slice,
so each such net spans the slice's width, 142.56 um, and more. This record
reads run clean-6's routed top to find what sets their slew, and gives run
clean-7, which routes them apart.

What sets the slew of a crossing net
------------------------------------

Run clean-6's final database was written as DEF and each of sign-off's slew
pins at SS was put in a class by its net's routed layers (``6_final.odb``
and the ``max_slew.rpt`` of sign-off's SS run):

.. list-table::
   :header-rows: 1

   * - class
     - pins
     - median, worst slew (ps)
     - median wire (um)
   * - over 120 um, 70% or more on M6 and M7
     - 1,379
     - 139, 375
     - 170
   * - over 120 um, more than 30% on M2 to M5
     - 629
     - 209, 504
     - 171
   * - up to 120 um, more than 30% on M2 to M5
     - 796
     - 86, 201
     - 59
   * - up to 120 um, on M6 and M7
     - 59
     - 101, 204
     - 90

``net3132`` is a plain case of the first class: 150.4 um on M6 from a
``BUFx12f`` in the west column to a ``BUFx10`` in the first channel. Its
extraction holds 28.0 fF, of which 7.8 fF is to ground, 17.4 fF to
``net3334`` on the next track for 147 um, and 2.6 fF to one other net.
Sign-off's timer reads 120.2 ps at the load. With the driver changed on the
same extraction it read 117.1 ps for ``BUFx16f`` and 114.9 ps for
``BUFx24``: the wire sets the slew, and most of the wire's capacitance is
the neighbour.

The second class is mostly the same crossings taken round the slice. The
worst pin, ``pass_through/wire16844/A`` (504 ps), is on
``pass_through/net5067``, which ran straight along M6 (146.5 um) after
detailed routing and came back from the ECO's reroute as 145 um of M2 and
53 um of M3 through the spine. ``net2541`` was already 151.6 um on M2 after
the first detailed routing, as its global route had laid it (171 um of M2
guides). Of the 2,019 nets with 100 um or more of east-west guide in the
flow's global route, 393 had 40 um or more of it on M2 or M4.

Two estimates on that run's own extraction bound what spacing can gain. With
the coupling capacitance of every net that has 100 um or more on M6 (1,610
nets) scaled by 0.35, the routed top reads 2,082 pins over 80 ps at SS
instead of 2,864 (the nets round the slices unchanged). With M6's
resistance scaled by 0.2 and its capacitance by 1.6 on the global routes
(run clean-6's ``5_1_grt.odb``, before the ECO and the swaps), roughly a
wire five times as wide, the count moved only from 4,857 to 4,678.

The change
----------

Since commit 82658df, ``flow/tac_top/crossing.tcl`` finds each signal net
whose pins lie west and east of a slice, at heights that overlap it (1,883
nets on run clean-7's global routes). Before the last global route of
``route.tcl``, and before the ECO's reroute, those nets get a rule with
0.096 um spacing on M6, so that the global router counts three M6 tracks for
each. On run clean-6's repaired global-route database, the nets with 100 um
or more of east-west guide and 40 um or more of it on M2 or M4 fell from 452
to 77 with the rule.

The first attempt of run clean-7 kept the rule through detailed routing. Its
first pass took eight minutes for the first tenth of the die (run clean-6:
1 minute 26 seconds) and was stopped. Since commit c6dd3e3 the rule comes
off after each global route, and every odd M6 track over the slices that is
at least 0.2 um from the grid's M6 straps is blocked (4,308 tracks), so that
no two wires run there on neighbouring tracks. The blockages are removed
after the ECO's detailed routing. The detailed router then ran at run
clean-6's pace.

The ``clk`` pin
---------------

The pin placer had put ``clk`` on M5, so the first trunk net ran 3.6 um on
M4 and M5 between the pin and the root buffer, 0.9 um beyond the pin stubs
that the trunk-layer check allows. Since commit 82658df, ``pins.tcl`` places
the pin on M7, on the track nearest the point above the column taps' centre
that clears the M7 straps by 0.2 um (x 245.84 um).

Run clean-7
-----------

Run clean-7 (``clean_checkout.rst``) built the top of these commits from
its floorplan on run clean-6's slice. Its detailed routing was clean after
8 iterations in 43 minutes with the tracks blocked, 5.4% shorter than run
clean-6's (693,624 um against 733,323 um). In the ECO, the detailed router
ran first in the session that had loaded the design for pin access ahead of
the global route, with the rule still on the nets, and took 33 minutes for
the first 30% of its first pass. Since commit 6bb1b47 the ECO writes its
global route (``5_4_eco_grt.odb``) and ``eco_route.tcl`` routes it in a
session of its own, which ended clean.

The routed top before the ECO's swaps, read in the project's session at SS
on its extraction and classed as above:

.. list-table::
   :header-rows: 1

   * - class
     - run clean-6, pins (median ps)
     - run clean-7, pins (median ps)
   * - over 120 um, on M6 and M7
     - 1,514 (136)
     - 1,580 (96)
   * - over 120 um, more than 30% on M2 to M5
     - 733 (203)
     - 214 (121)
   * - up to 120 um, more than 30% on M2 to M5
     - 2,984 (88)
     - 2,668 (87)
   * - all pins over 80 ps (worst)
     - 5,365 (535.6 ps)
     - 4,654 (367.8 ps)

After the swaps, sign-off reads 2,355 pins over 80 ps at SS (run clean-6:
2,864), 1,777 at TT and 1,613 at FF, worst 348.8 ps. Setup improved to
+22.9 ps at SS (+11.6 ps). Before the swaps the crossing nets read a
median of 96 ps, most of them driven by ``BUFx6f`` repeaters; stronger
drivers were not tried in this run. The clk pin on M7 cleared the first
trunk net, and ``clock_branch`` alone stays 0.8 um off M6 and M7.

Two items that run clean-6 met now miss. Hold at FF: ``ks_ready`` into
``ks_queue/visible_count[0]`` and ``[1]``, -11.6 and -2.8 ps with aged
clock cells (-0.8 ps fresh). The port's minimum input delay of 0 ps counts
from the register nearest the mean clock arrival (202.1 ps at FF with aged
clock cells), the capturing register's clock arrives at 249.7 ps on the
east column's padded leaf, and the data path takes 48.4 ps through five
cells, two of them SLVT. The ECO's hold repair in the flow's own session
ended at -12.3 ps, as in run clean-6 (-13.7 ps, which sign-off then read
as met), so the flow does not see this miss the way sign-off does. Port
skew: ``configuration/table_entry[24].constants[57]`` is 46.8 ps after the
mean at SS (45.5 ps allowed; run clean-6: 45.4 ps). Neither was mended, and
the release stays run clean-6.

In run clean-7's final extraction, six crossing nets with 140 um or more
on M6 (``net11416`` to ``net11542``) hold 16.4 to 19.2 fF each, against
``net3132``'s 28.0 fF in run clean-6. Their nearest neighbours now run two
tracks away and couple 6.2 to 6.9 fF each, against 17.4 fF from the next
track before. Only these six nets were read this way.
