Towhee-TAC integration notes
============================

The accelerator places four ``tac_top`` blocks, one for each cluster. Each
block is a hard macro of 487.728 x 244.08 um that holds six hardened slices
(``tac_slice``), two rows of three, with the top's own logic in the spine
between the rows and in a column at the west and east edges. It takes the
NTT cluster's operand stream and pass-through bus at the west edge, sends
results, key-switch requests and the pass-through bus out at the east edge,
and sits on the cluster's register ring at the north edge. At six slices it
accepts six tensor coefficients per cycle on ``clk`` (1.1 GHz).

These notes give what integration receives and what it must provide. The
ports, fields, protocols and latencies are specified in the interface note,
and the behaviour behind them in the design plan. Figures are from run
clean-12 (release 1.6), whose top was laid out again from synthesis in run
clean-11's build folder, its sign-off and ``make views`` after it
(``runs/top_twelfth_route.rst``; the slice is run clean-11's,
``runs/clean_checkout.rst``), where a section says so; the clock and port tables of the timing sections are still those of
run clean-2 (release 1.0, commit be35d9f) and were not read again on later
runs' views. Figures that involve the SRAM rest on its typical-only
model and are estimates.

Views
-----

``make views`` writes the views of both levels into ``build/views``. How
each is generated is described in the hand-off note. Integration reads the
top's set. The slice's set (the same files under ``tac_slice``) is needed
only to time or simulate the block flat.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - view
     - contents
   * - ``tac_top.gds``
     - layout of the routed top with the slices' layout merged in. The SRAM (``fakeregfile_128x64``) has no layout in the kit and stays a black box of its LEF.
   * - ``tac_top.lef``
     - abstract: every signal pin, VDD and VSS on M9, and an obstruction of M1 to M9 over the whole die
   * - ``tac_top_slow.lib``, ``tac_top_fast.lib``, ``tac_top_typical.lib``, ``tac_top_fast_aged.lib``
     - timing models at SS (0.63 V, 100 C), FF, TT and FF with aged clock cells, from the routed top and the slices' models of the same name, with the mode's constraints (``func``, ``func_aged`` for the last) and a propagated clock. Each carries the grade's derates of its corner and mode as annotated delays, so a user sets no further derate on it; none carries a port driver.
   * - ``tac_top.v``
     - netlist of the routed top, with the slices as instances of ``tac_slice``
   * - ``tac_top.spef``
     - one extraction of the routed top, used at every corner
   * - ``tac_top_func.sdc``, ``tac_top_func_aged.sdc``, ``tac_top_shift.sdc``
     - constraints of the three modes. ``func`` is fresh at FF with the end-of-life derate at SS, ``func_aged`` adds aged clock cells at FF, and ``shift`` is scan shift at 100 MHz.
   * - ``tac_top_interfaces.sdc``
     - port electricals, port budgets, resets and clock crossings, sourced by every mode file
   * - ``grade_setup.tcl``
     - the long-life grade's derates, transition limits, trunk layers, port driver and load, derived from the installed kit at build time
   * - ``clock_transition.rpt``, ``trunk_layers.rpt``
     - the clock-pin transition at every corner and mode, judged at 50 ps at SS, and the layers of the clock trunk, from the routed database (``make clock-check-top``, in ``build/checks/clock/tac_top``)

The mode files source the grade set-up and the interface file by their paths
in this repository, so a user outside it must set those paths again.

Pins and supplies
-----------------

Every port has one pin on the die edge. The widths are those of six slices.
Positions are in um from the south-west corner, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 34

   * - edge
     - ports
     - layers
     - position
   * - west
     - ``op_valid``, ``op_data[703:0]``
     - M4, M6
     - y 31.5 to 209.4
   * - west
     - ``pt_in_valid``, ``pt_in_data[511:0]``
     - M4, M6
     - y 7.6 to 236.5, in four bands above and below the operand pins
   * - east
     - ``pt_out_valid``, ``pt_out_data[511:0]``
     - M4, M6
     - y 7.5 to 236.5, each bit in the band of its ``pt_in_data`` bit
   * - east
     - ``res_valid``, ``res_data[183:0]``, ``res_credit``
     - M4, M6
     - y 91.6 to 150.2
   * - east
     - ``ks_valid``, ``ks_data[63:0]``, ``ks_ready``
     - M4, M6
     - y 74.4 to 243.1
   * - north
     - ``clk``
     - M5
     - x 246.732, above the middle column's north slice (M7 at x 245.84 from commit 82658df, run clean-7, not released)
   * - north
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_data[31:0]``
     - M5, M7
     - x 282.2 to 297.7
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``test_mode``
     - M5, M7
     - x 310.8 to 313.5
   * - north
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - M5, M7
     - x 10.9 to 486.0
   * - die
     - VDD, VSS
     - M9
     - 76 straps each, 1.6 um wide, full height, alternating at 3.2 um

The block routes signals on M2 to M7 and uses M8 and M9 for its supply only.
The abstract obstructs every metal layer over the whole die, so no chip wire
may cross the block.

The supply enters at bumps on the M9 straps. Each rail's bumps stand
38.4 um apart in both directions, and the VSS lattice is offset by half a
pitch both ways, so the bumps form a checkerboard. Each 16 um pad feeds the
three straps of its net beneath it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - rail
     - bumps
     - centres, x (um)
     - centres, y (um)
   * - VDD
     - 65
     - 12.28 + 38.4 i, i = 0 to 12
     - 45.24 + 38.4 j, j = 0 to 4
   * - VSS
     - 72
     - 34.68 + 38.4 i, i = 0 to 11
     - 26.04 + 38.4 j, j = 0 to 5

The feed points behind this map, three heights on each of three straps per
bump, are written by ``make top-bumps`` into ``signoff/tac_top.bumps.toml``.
The floorplan note derives the pitch from the IR-drop share of the top.

Clocks
------

``clk`` enters at the north pin above the centre of the column taps, and
its trunk runs on M7 straight down, across the middle
column's north slice, to a branch buffer in the spine and along three padded arms on M6 to a tap for
each slice column. A tap drives the clock pins of the column's two slices
and the top's own registers nearest it. Inside a slice the tree runs on M4
and M5. ``ring_clk`` drives only the ring node and its bridge in the spine.
The two clocks are asynchronous.

Insertion from the ``clk`` pin at SS, in flat timing of the top with the
slices' netlists and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - registers
     - range (ps)
     - mean (ps)
   * - slices of the first and second columns
     - 470 to 586
     - 510 to 521
   * - slices of the third column
     - 539 to 643
     - 578
   * - top
     - 331 to 531
     - 457

The port budgets count from the mean clock arrival at the top's port
registers, not from the ``clk`` pin, so that the insertion cancels for
setup. The chip's clock tree must therefore clock a neighbour's launching or
capturing register at the same time as that mean. With sign-off's derates
the mean is 414.7 ps after the ``clk`` pin at SS, 304.1 ps at TT, 248.5 ps
at FF and 254.6 ps at FF with aged clock cells. For ``ring_clk`` it is
239.7, 179.1 and 148.4 ps. The timing models give the relation to the pin,
with the grade's derates of their corner, at the tables' smallest input
slew and, for outputs, at 10 fF:

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - ports, SS model
     - setup (ps)
     - hold (ps)
     - clock to output (ps)
   * - ``op_valid``, ``op_data``
     - -257 to 29
     - 216 to 341
     -
   * - ``pt_in_valid``, ``pt_in_data``
     - -250 to -34
     - 216 to 342
     -
   * - ``res_credit``
     - -218 to -196
     - 298 to 313
     -
   * - ``ks_ready``
     - -118 to -116
     - 330 to 356
     -
   * - ``pt_out_valid``, ``pt_out_data``
     -
     -
     - 575 to 820
   * - ``res_valid``, ``res_data``
     -
     -
     - 566 to 721
   * - ``ks_valid``, ``ks_data``
     -
     -
     - 575 to 624
   * - ``ring_in_*``, on ``ring_clk``
     - -34 to 98
     - 67 to 146
     -
   * - ``ring_out_*``, on ``ring_clk``
     -
     -
     - 505 to 559

At FF the input holds are 135 to 233 ps and the clock-to-output delays 335
to 451 ps.

The west column's input registers are clocked through their own gate
copies, unpadded. Their minimum input delay of 0 ps from the mean would
otherwise miss hold behind the tree's late derate (by 126 ps at SS in run
top-c2). The east column is padded to the mean of all registers and 10 ps,
and the west column's registers run about 56 ps ahead of that mean (run
clean-12 at SS). Their hold is met by hold cells in the column
(floorplan note, section West column). The NTT cluster must guarantee a
minimum input delay of 0 ps from the mean arrival at every corner on
``op_*`` and ``pt_in_*``. With that, hold at the west inputs is met in run
clean-2's sign-off at every corner. In the sign-off of runs clean-4 to
clean-6, clean-8, clean-11 and clean-12 every input's hold is met with a 0 ps minimum delay at
every corner, ``ks_ready`` and ``res_credit`` at the east edge included
(``ks_ready`` missed by 11.6 ps at FF with aged clock cells in run clean-7,
and both by up to 25.4 ps in run clean-2).

Interfaces
----------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded
with 10 fF in the constraints. Minimum delays are 0 ps. The budgets below
are the delay outside the block, from the mean arrival, in every functional
mode. Shift mode keeps them, because OpenSTA times a scan register's data
input with ``scan_en`` high.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - interface
     - clock
     - input (ps)
     - output (ps)
     - specified in the interface note
   * - operand stream (``op_*``)
     - ``clk``
     - 365
     -
     - Operand beat
   * - pass-through (``pt_in_*``, ``pt_out_*``)
     - ``clk``
     - 410
     - 410
     - Ports, Fixed latencies
   * - result stream (``res_*``)
     - ``clk``
     - 455
     - 455
     - Result beat, Fixed latencies
   * - key-switch requests (``ks_*``)
     - ``clk``
     - 500
     - 500
     - Key-switch request
   * - register ring (``ring_*``)
     - ``ring_clk``
     - 2,000
     - 2,000
     - Register ring
   * - test (``scan_en``, ``test_mode``, ``scan_*``), functional modes
     - chain's clock
     - 230
     - 230
     - Ports
   * - test, shift mode
     - chain's clock
     - 2,500
     - 2,500
     - Ports

Points to note for integration:

- The operand stream has no backpressure. A product is 128 beats in
  ascending coefficient index, and the compiler must schedule the idle
  cycles that short groups need (the design plan, section Overrun).
- The result stream is credit-based. Each result beat spends one credit,
  and the crossbar returns one credit in each cycle that ``res_credit`` is
  high. The credit count is zero after both resets and is loaded through
  the ring register ``CREDIT``. Full rate needs at least 16 + *k* credits for
  a crossbar that returns a credit *k* cycles after its beat (the design
  plan, section Credits).
- A key-switch request holds ``ks_valid`` and ``ks_data`` until
  ``ks_ready`` takes it, and requests leave in group order. A full queue
  holds up the next drain, which can lead to an overrun of a later group.
- The ring node is node ``0x3C`` in the delivered netlist (parameter
  ``RING_NODE``), so each block must sit on its own cluster's ring. Writes
  to ``CREDIT``, ``RESCALE_THRESHOLD`` and ``LIMB_COMMIT`` take up to eight
  ``ring_clk`` cycles to cross, and a second one in that time is answered
  with ``retry``.
- The pass-through takes exactly 2 cycles. An operand beat reaches its
  partial sums in 10 cycles, which the ports show as 22 cycles from a
  group's last operand beat to its first result beat when no drain is held
  up (the interface note, section Fixed latencies).

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring node. The two
together also clear the configuration. Each is asserted asynchronously and
released through a synchronizer in its own clock domain, followed by two more
stages, and the logic uses the result as a synchronous reset. Each clock must
therefore run while its reset is asserted, and ``clk`` must also run during
``ring_rst_n``, which clears the status counters in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum length
     - alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the datapath, open groups, drains and the request queue. It keeps the configuration, the status counters, the ring node and the credit count, to which it adds back the credits of reads that it cancels.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - clears the ring node (with ``LIMB_Q`` and ``LIMB_MU``) and the status counters. It keeps the datapath, its traffic, the credit count, the limb table and the rescale threshold, and a crossing write whose data word has left ``ring_out`` takes effect.

The two resets act together when their internal resets overlap in a ``clk``
cycle, which can happen even when the ports do not overlap. A reset meant to
act alone must therefore fall at least four ``clk`` cycles after the other
reset port rises. The design plan, section Resets, gives the cycle in which
the outputs fall and the first cycle in which a beat or a ring packet is taken
again. No port takes a transfer while the logic behind it is in reset.

At power-up:

1. Run both clocks, and hold ``test_mode`` and ``scan_en`` low.
2. Assert both resets together and hold each for at least its own minimum
   length. The credit count, the limb table and the threshold are cleared only
   in a ``clk`` cycle in which both internal resets are asserted, so the two
   must overlap. The crossbar must be reset with the block, since a credit
   that it returns after the count is cleared is added to the count.
3. Release them in either order. ``test_mode`` must not change while either
   reset is asserted or within four cycles after its release.
4. Write the limb entries, ``RESCALE_THRESHOLD`` and ``CREDIT`` through the
   ring, one crossing write at a time.
5. Start the operand stream with a start-of-group mark.

The testbench powers up with both resets low from the same instant for
exactly their minimum lengths, eight ``clk`` and eight ``ring_clk`` cycles.

Power
-----

Power on the sustained workload at TT and 1.1 GHz, from sign-off in run
clean-12, without glitch power (estimates):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - level
     - power (mW)
     - of it SRAM (mW)
   * - one slice
     - 74.4
     - 48.4
   * - one block: six slices and the top's own 20.4 mW
     - 466.6
     - 290.6
   * - four blocks
     - 1,867
     - 1,162

The block draws about 3.9 W/mm2 over its die. The SRAM has only a typical
Liberty view, which gives 8.1 mW for each macro on the workload against the
2 mW for each SRAM that the specification assumes, so every figure that
includes it is an estimate.

The static IR-drop limit of 3% a rail is shared between the levels, since
their drops add: 1.0% inside a slice, from its M5 pins, and 2.0% in the top
grid, from the bumps to the slice pins and the top's rails. Any drop in the
chip's grid above the bumps comes on top of the 3%. Sign-off's analysis takes
the SRAM's 8.1 mW from its Liberty view, not the 2 mW of the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - static IR drop (run clean-12)
     - limit
     - VDD
     - VSS
   * - slice, sign-off
     - 1.0%
     - 0.60% (the worse rail)
     -
   * - top, sign-off (each slice's current on one node)
     - 2.0%
     - 5.82%
     - 6.34%
   * - top, ``make ir-top`` (slice current spread over its supply vias)
     - 2.0%
     - 1.23%
     - 1.16%

Sign-off's top figures rest on its model of a slice as one current source
at its centre node. Spread over the slice's supply vias, the worst nodes
in run clean-12 are a slice load pin on VDD (108.3 um, 12.8 um) and a
repeater on VSS (18.6 um, 60.5 um). The
channels' grid has not been strengthened, and this is open.

Test
----

The block has 17 scan chains, one pair of ports each. Chains are separate for
each clock domain, so no lockup latch is needed. The six asynchronous stages
of the reset synchronizers are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - ports
     - chain
     - flip-flops
     - clock
   * - ``scan_*[2s]``, ``scan_*[2s+1]``, s = 0 to 5
     - the two chains of slice *s*
     - 2,027 and 2,028
     - ``clk``
   * - ``scan_*[12]`` to ``scan_*[15]``
     - the top's ``clk`` chains
     - 1,658, 1,659, 1,658, 1,659
     - ``clk``
   * - ``scan_*[16]``
     - the ring node's chain
     - 302
     - ``ring_clk``

Every scan flip-flop passes its inverted output (QN) to the next, so a chain
of odd length inverts: the first chain of each slice and the top's chains 13
and 15. A tester must expect the data at ``scan_out`` inverted on those.

In shift mode ``scan_en`` and ``test_mode`` are high, both resets are held
high, and both clocks run at 100 MHz, so the longest chain loads in 2,028
shifts (20.3 us). ``scan_en`` also enables every clock gate. ``test_mode``
passes the reset ports straight to the internal resets, which then act in
the cycle in which the port is low. A shift simulation through every chain
of both levels passes (``make scan-slice`` on run clean-11, ``make
scan-top`` on run clean-12). The repository generates no test patterns.

Open at this release
--------------------

The block is not signed off. Both levels' sign-off ends OPEN: the slice's
in run clean-11 (release 1.5, ``runs/clean_checkout.rst``), the top's in run
clean-12 (release 1.6, ``runs/top_twelfth_route.rst``). Setup and hold are
met in every mode and corner at both levels (setup +4.2 ps at SS at the top
and +2.4 ps in the slice, hold +13.3 ps at the top and +4.9 ps in the slice
at FF with aged clock cells), and so are the top's clock slew at TT and its
port skew (43.5 ps against 45.5 ps). These items are open:

- 1,655 pins of the top and 69 of each slice over 80 ps at SS
- clock transition over 50 ps at SS on 9 pins of the top and 5 of each
  slice, and 2 of the top's 9 trunk nets with 1.3 um each below M6 beyond
  their pin stubs
- IR drop of the top in sign-off's own model, 5.82% on VDD and 6.34% on
  VSS, which puts each slice's current on one node; with it spread over
  the slice's supply vias (``make ir-top``) 1.23% and 1.16%, within 2.0%
- the top's Liberty views time the slices' scan outputs later at SS than
  the top's sign-off, whose slice models carry no derate on their delay
  arcs but the top's cell factor
- LVS of the top counts the slices' own row wells as untapped

The latest register stands 573.6 ps from ``clk`` at SS (within 600 ps), and
the slices' registers arrive within 49.3 ps of one another; flat timing
across both netlists meets setup and hold.

Each stands in ``signoff/pending`` with its cause.
