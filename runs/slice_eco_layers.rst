Slice ECO: the reroute's slews and its layers (trials slice-g1 and slice-g2)
==========================================================================

Run clean-4's slice ends SIGNOFF OPEN on its slews alone: 69 pins over
80 ps at SS, worst 163.8 ps at ``place24898/A`` (``clean_checkout.rst``).
This record reads where those pins are, and gives a third attempt on them,
after the ECO's incremental reroutes (``slice_eco_incremental.rst``,
``slice_eco_markers.rst``) and the ECO's repair at the routing stage's 25%
slew margin (trial slice-f4, stopped). Both trials start from run clean-4's
routed database (``5_3_fillcell.odb``, commit 4cab8a4), run the ECO stage of
commit 878fefb with one change each, then ``eco_finish.tcl`` and
``eco_swap.tcl``; slice-g1 on eight threads, slice-g2 on five.

Where the slew pins are
-----------------------

The project's own timing session on run clean-4's final slice, with
sign-off's SS extraction (``parasitics/SS.spef``) and the slice's SDC, lists
every net with a pin over 80 ps. Nearly all lie in the SRAM strip
(y 2 to 36 um), in the three 30 um channels between the SRAM pairs
(x 9.4 to 39.5, 56.2 to 86.2 and 103.0 to 133.0 um). Their drivers are
repair buffers (``wire*``, ``place*``) and gates of 1 to 11 loads whose
half-perimeter is only 20 to 40 um, and the driver's own slew is 40 to
95 ps. The wires, read from the routed database's DEF:

.. list-table::
   :header-rows: 1

   * - net
     - pin over 80 ps
     - half-perimeter
     - routed wire
     - M2 / M3 / M4 / M5
   * - ``net33928`` (``wire33931`` to ``_32996_/B``)
     - 130.6 ps
     - 25.0 um
     - 102.3 um
     - 22.5 / 58.3 / 21.5 / 0
   * - ``net24957`` (``place24960``, 9 loads)
     - 154.0 ps
     - 31.0 um
     - 108.1 um
     - 30.9 / 70.5 / 6.6 / 0
   * - ``net35995`` (``wire35998`` to ``place25191/A``)
     - 142.2 ps
     - 54.3 um
     - 103.9 um
     - 7.9 / 23.6 / 25.4 / 47.0
   * - ``_08135_`` (``_35252_/Y``)
     - 127.4 ps
     - 19.9 um
     - 109.4 um
     - 11.6 / 34.7 / 28.8 / 34.3

``net33928`` runs from x 61 um, in the second channel, to x 37.8 um, in the
first: its two pins lie on either side of the SRAM pair
``bank_arrays[1].component_arrays[0]`` and ``bank_arrays[0].component_arrays[1]``
(x 39.5 to 56.2 um). The SRAM's LEF obstructs M1 to M4, and the slice routes
up to M5, which runs north-south, so a net can cross the pair east-west
only round its north end (y 36 um and above). The router takes it up the
second channel, across above the pair and down the first: 102 um for a
half-perimeter of 25 um, 81 um of it on M2 and M3. In the platform's layer
values M2 and M3 have 46 and 36 ohm/um, M4 and M5 20 and 19. The other
nets are alike. So the pins over the limit are nets whose pins the placer
put on both sides of an SRAM pair, or whose repair buffer it put there, and
the ECO's repair, which buffers along a net's pins rather than its route,
cannot shorten the detour.

Trial slice-g1: fewer tracks on M2 and M3 in the reroute
--------------------------------------------------------

Run clean-4's reroute used M2 to 42.0% of its tracks, M3 to 32.8%, M4 to
20.9% and M5 to 9.5%. Trial slice-g1 set the global router's layer
adjustments in the ECO's reroute to 0.5 on M2, 0.45 on M3 and 0.15 on M4
and M5 (the routing stage's are 0.25 on every layer), so that long wires
would go up to the layers of half the resistance. The repair was run
clean-4's (27 slew violations, 13 buffers; 187 setup endpoints; 419 cells
new, resized or moved).

.. list-table::
   :header-rows: 1

   * - 
     - run clean-4
     - trial slice-g1
   * - reroute's global route, M2 / M3 / M4 / M5
     - 42.0 / 32.8 / 20.9 / 9.5%
     - 49.9 / 42.0 / 27.1 / 15.8% (of fewer M2 and M3 tracks)
   * - global route's wire length
     - 281,542 um
     - 289,510 um
   * - router's markers by iteration
     - 8,880, 998, 545, 12, 8, 8, 1, 1, 0
     - 7,699, 797, 403, 17, 2, 2, 0
   * - reroute's time
     - 50 min 39 s
     - 48 min 8 s
   * - pins over the slew limit before and after ``eco_swap.tcl`` (flow's constraints)
     - 77, 69
     - 130, 110
   * - worst slew at SS (project's session, the ECO's extraction)
     - 163.8 ps (sign-off)
     - 202.3 ps
   * - setup after the swaps (flow's constraints)
     - 
     - +1.1 ps (154 cells to SLVT)

The demand moved up as meant, but the nets in the SRAM strip got longer,
not shorter: ``net24951`` from 38.8 to 132.6 um, ``net28550`` from 36.8 to
125.6 um, ``net28583`` from 43.1 to 117.8 um. With fewer M2 and M3 tracks in
the channels, whose M4 the SRAMs' pins also take, the global router sends
more of their nets round the SRAM pairs. Trial slice-g1 was not kept and
sign-off was not run on it.

Trial slice-g2, the same change with the repair at a 25% slew margin
(80 slew violations, 72 buffers, 541 cells changed), stood at 7,987 and
762 markers after two iterations and was stopped once slice-g1 had shown
the layer change to lengthen the strip's nets; its slews are not known.

What follows
------------

The detours are fixed in the placement, not the ECO: the strip's channels
hold logic whose nets cross an SRAM pair. Keeping that logic on one side,
or thinning the channels (a soft placement blockage over them, which
``signoff help closing`` gives for channels between SRAMs), changes the slice from
placement on and routes it again; it was not started in this session, since
the slice and the top would then both have to be built again. The slice's
slew row in ``signoff/pending`` keeps run clean-4's figures.
