Towhee-TAC constraints
======================

Both levels are constrained in ps and fF, the units of the ASAP7 standard-cell
Liberty files. Each level has one SDC for each sign-off mode, a shared file
for its ports and crossings, and a flow SDC that the place-and-route flow
reads. Every SDC first sources the grade set-up, which the build derives from
the installed kit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - use
   * - ``constraints/LEVEL_func.sdc``
     - functional mode: ``scan_en`` and ``test_mode`` held at 0
   * - ``constraints/LEVEL_func_aged.sdc``
     - as ``func``, with the clock cells aged at the fast corner
   * - ``constraints/LEVEL_shift.sdc``
     - scan shift: both clocks at 10 ns, ``scan_en`` and ``test_mode`` at 1, resets held off
   * - ``constraints/LEVEL_interfaces.sdc``
     - drivers, loads, transition limits, port budgets, resets and clock crossings
   * - ``constraints/LEVEL.sdc``
     - the flow's SDC: functional clocks, with ``scan_en`` and ``test_mode`` left free so that shift paths and the reset bypass are repaired too

The flow runs from the flow's own directory, so its SDC finds the project
through the environment variable ``TAC_ROOT``. Sign-off reads the SDC from the
project root.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``, ``func_aged``
     - ``shift``
     - levels
   * - ``clk``
     - 909 ps
     - 10,000 ps
     - both
   * - ``ring_clk``
     - 4,000 ps
     - 10,000 ps
     - top only

Uncertainty is 27 ps for setup and 8 ps for hold in every mode. The two
clocks are asynchronous, so no path between them is timed as a synchronous
one (see `Crossings and resets`_).

Grade set-up
------------

``flow/common/grade.tcl`` reads the ASAP7 platform's NLDM Liberty files and its
technology LEF and writes ``build/grade/grade_setup.tcl``. It runs under
``tclsh`` or ``openroad -exit`` with ``FLOW_HOME`` set. It stops with an
error when a file is missing or a value cannot be read. It checks that the
slow view is at 0.63 V and 100 C and that the standard cells are in ps and fF.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - setting
     - value
     - where
   * - early derate, cells and nets
     - 0.95
     - every corner
   * - late derate, nets
     - 1.05
     - every corner
   * - late derate, cells
     - 1.113
     - slow corner, every mode
   * - late derate, clock cells
     - 1.113
     - fast corner, ``func_aged``
   * - late derate, cells
     - 1.05
     - otherwise
   * - SRAM (typical view only)
     - 0.90 early, 1.10 late, 1.166 late at SS
     - ``fakeregfile_128x64``
   * - maximum transition, data
     - 80 ps
     - whole design
   * - maximum transition, clock
     - 50 ps
     - clock paths
   * - clock trunk layers
     - M6 and M7 (top), M4 and M5 (slice)
     - read by the clock tree scripts

The end-of-life derate multiplies the OCV derate (1.05 x 1.06 = 1.113) rather
than adding to it (1.11). Ageing raises a cell's nominal delay, and the OCV
spread is taken around the aged delay. The product is also the tighter of the
two. Wires do not age, so nets keep 1.05. For hold at the fast corner the aged
clock cells are modelled by the same factor on the late clock-cell delay,
which delays the capture clock. The SRAM has only its typical view, so it
takes 10% each way in place of the 5% OCV, and its late derate at SS is aged
the same way (1.10 x 1.06).

The kit's own limit is 320 ps on every cell, so the grade's 80 ps and 50 ps
stand. The script takes the smaller of the two, so a grade can only tighten the
kit. The trunk layers are checked to be routing layers of the technology LEF,
horizontal then vertical.

Sign-off loads one corner in each session and names its role, and the
derates follow it. The flow loads the slow and fast corners in one session,
where a derate cannot differ between corners, so the flow takes the envelope:
1.113 late on every cell and 0.95 early.

Top ports
---------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF. Minimum delays are 0. Budgets count from the mean clock arrival at the
registers, through ``at_mean_arrival``, so they follow the built tree.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``op_valid``, ``op_data``
     - ``clk``
     - 365 ps
     -
   * - ``pt_in_*`` / ``pt_out_*``
     - ``clk``
     - 410 ps
     - 410 ps
   * - ``res_credit`` / ``res_valid``, ``res_data``
     - ``clk``
     - 455 ps
     - 455 ps
   * - ``ks_ready`` / ``ks_valid``, ``ks_data``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``ring_in_*`` / ``ring_out_*``
     - ``ring_clk``
     - 2,000 ps
     - 2,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in`` / ``scan_out``, functional modes and flow
     - chain's clock
     - 230 ps
     - 230 ps
   * - ``scan_en``, ``test_mode``, ``scan_in`` / ``scan_out``, shift
     - chain's clock
     - 2,500 ps
     - 2,500 ps

The tester takes a quarter of the period on each side of the test ports. The
scan ports are timed in the functional modes as well, because OpenSTA times
the scan inputs of the scan registers with ``scan_en`` at 0, and the data
inputs with ``scan_en`` at 1. For the same reason the shift mode keeps the
functional budgets on the other ports. The last chain
(``scan_in[2*SLICES+4]``) belongs to the ring node and is timed against
``ring_clk``.

Slice port budgets
------------------

The slice's limits hold no port budgets, so the slice gets its own, derived
from the top floorplan at eight slices. The west pins are fed by the top's
fan-out registers in the west column or the spine, one cycle before the slice
input register. The north pins are fed by registers in the spine. The east
pins go to the result register in the east column. Every one of these wires
runs on M6 with repeaters in the channels and columns, since nothing is
buffered inside a slice.

We measured one repeater stage in OpenROAD: a ``BUFx6f_ASAP7_75t_R`` driving
100 um of M6 into the next one, with the RVT SS Liberty and the platform's M6
resistance and capacitance (11.9 ohm/um, 0.176 fF/um).

.. list-table::
   :header-rows: 1

   * - item
     - fresh
     - with late derates
   * - repeater stage, 100 um of M6
     - 65.3 ps (53.2 cell, 12.1 wire)
     - 71.9 ps
   * - ``SDFHx1`` clock to output
     - 76 ps
     - 84 ps
   * - ``SDFHx1`` setup
     - 53 ps
     - 53 ps

The transition is 56 ps at a repeater output and 66 ps at the far end of the
wire, within the 80 ps limit. The distances are taken to the farthest slice
of the eight-slice floorplan (slices of about 100 um, 12 um channels and west
column, 16 um east column), with about 50 um added for the run along a column
or the spine to the pin's track. Six slices of 125 um in two rows of three give
shorter wires (about 350, 225 and 340 um), so the same budgets hold for both
counts.

.. list-table::
   :header-rows: 1

   * - pins
     - wire
     - sum
     - budget
   * - west inputs (``acc_*`` but the kills)
     - 12 + 3 x 112 + 50, about 400 um
     - 84 + 4 x 72 + 50 = 422 ps
     - input 430 ps
   * - north inputs (``rst``, ``acc_read_kill``, ``acc_write_kill``, ``drain_*``)
     - spine centre to the far corner of an end slice, about 250 um
     - 84 + 2.5 x 72 + 50 = 314 ps
     - input 320 ps
   * - east outputs (``out_valid``, ``out_residue``)
     - east edge of the first slice column to the east column, about 400 um
     - 4 x 72 + 53 + 50 = 391 ps
     - output 400 ps

Each sum holds 50 ps, half the skew allowed across slices, for a top register
whose clock arrives later than the slice's own registers. The slice keeps
452 ps from a west pin to its input register and 482 ps from its output
register to an east pin, which the registers at the slice edges need only a
part of. The slice's test ports add the top's wire to the top's
scan budget: about 300 um from the north edge to a slice in the far row,
3 x 72 + 50 = 266 ps. They take 500 ps in the functional modes (230 + 266)
and 3,000 ps in shift mode (2,500 + 266, rounded up).

Crossings and resets
--------------------

Every path between ``clk`` and ``ring_clk`` ends on a two-stage synchronizer
or on held data that the four-phase handshake qualifies, so both directions are
bounded with ``set_max_delay -ignore_clock_latency`` at one ``clk`` period
(909 ps), and hold is not checked between the two clocks. No false path or
clock group removes the bound.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and, outside test
mode, reach only the asynchronous stages of their synchronizers. Each is
bounded to 909 ps from the port, and removal is not checked. In shift mode
test mode passes the ports to the internal resets directly, and the tester
holds them off, so the shift SDC holds both at 1. The slice's ``rst`` comes
from the top's reset pipeline and is timed as an ordinary input.

The top's sign-off configuration declares the resets as asynchronous inputs
that reach only reset synchronizers (functional modes only, since shift mode
holds them), the requests and acknowledges of the ring handshake as
synchronizers, and the handshake's payload and the status snapshot as
qualified data.
