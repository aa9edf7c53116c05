Top, fourth route (runs top-s6b to top-s6e, trials top-k1 to top-k3)
====================================================================

Run clean-1 left the top 168.6 ps short of setup, with single registers
that drive the whole die at the head of its worst paths. This record covers
the RTL and flow changes that answer them (``rtl_freeze.rst``, Changes after
freeze), the attempts that stopped at the tree stage or at global routing,
the routed and signed-off run top-s6e, and three trials on the clock
structure that were judged at global routing.

Every run here used the slice views of run clean-1 (commit af7e110), so the
slice did not change.

Changes
-------

RTL (commits c056615 and 4122f80)
  The reset copies by region and by slice, and a copy of each of the
  sequencer's slice-facing registers for each slice, as described in the
  RTL freeze record. The limb table is read through a register that holds
  the head entry's limb.

Flow (commits c056615 to e14b64e)
  - The trials' flow changes of run top-x6: buffer trees on the enable and
    scan enable pins of the west column's gate copies (``clock_trunk.tcl``),
    a scan chain buffer beside every flop whose output reaches more than
    40 um (545 of them, ``scan_stitch.tcl``), and one repeater for each
    channel cluster of a long bus (6,421 buffers removed,
    ``repeaters.tcl``).
  - A register that legalization left up to 3 um past the west column's
    edge counts as in the column.
  - The slices' power grid keeps two rows clear, not the rows' own halo, so
    the top's M5 straps reach the spine's first VSS rail (they started at
    109.449 um, 0.37 um above it; now at 109.057 um).
  - Timing is repaired once more on the global routes (``route.tcl``), with
    the tree's non-default rules cleared first, and the design is routed
    again after the repair.

Attempts that stopped
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - run
     - commit
     - what happened
     - cause and what followed
   * - top-s6b
     - c056615
     - stopped at the tree stage: the copies of the drain's modulus and
       constant were 100 ps short there, read from the limb table through
       the head pointer's multiplexer
     - a read one cycle ahead (next run)
   * - top-s6c
     - 2f159a9
     - stopped at the tree stage: with the table read a cycle ahead for the
       head entry and the one behind it, the head registers were 443 ps
       short; the second read port's select lines spread over the spine
     - a single port read through a register that holds the head entry's
       limb (4122f80)
   * - top-s6d
     - 4122f80
     - global routing without overflow (788,002 um); setup -118.5 ps and
       hold -15.6 ps on the global routes; the repair that rerouted each
       change incrementally stopped with GRT-0228 (an edge usage of 65535)
     - the repair now runs on the first routes and the whole design is
       routed again after it (e14b64e)

On the placed estimate after the tree, run top-s6d had setup -2.4 ps and hold
-15.2 ps, with the clock at 347.6 to 553.0 ps (clean-1: 294.3 to 595.7 ps).

Run top-s6e
-----------

``make top-final`` at commit e14b64e, restarted at global routing on run
top-s6d's tree (the stages before it had the same inputs), twelve threads.
Its first detailed routing was killed by the kernel for memory at 30% of the
first pass, while a slice run routed beside it; the second took 35 minutes
and five passes to no violations (7,518, 1,106, 768, 7, 0), with 720,159 um
of wire (clean-1: 741,825 um).

The repair on the global routes, on the flow's constraints::

    before repair   worst slack max -118.46   worst slack min -15.55
    after reroute   worst slack max -4.92     worst slack min -15.02   tns max -7.77

The 118 endpoints before the repair were the slice copies of the
accumulating control, reached by the spine's reset copy along the whole
spine (``acc_index_copy`` of slice 5, -118.5 ps). The hold misses left are
all on ``ks_ready`` into the east column.

Sign-off, same build folder (``signoff run``, 25 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - clean-1
     - top-s6e
   * - setup at SS (worst, endpoints, TNS)
     - -168.6 ps, 138
     - -25.4 ps, 31, -289 ps
   * - worst setup path
     - reset into the west column
     - limb register to the constant copies of slices 2 and 5
   * - hold at SS, FF, FF aged
     - -33.9, -52.3, -65.8 ps
     - -43.6, -24.1, -42.9 ps (``ks_ready`` only, 9 to 14 endpoints)
   * - slew pins over 80 ps at SS
     - 5,127 (worst 579.7 ps)
     - 4,893 (worst 489.7 ps)
   * - port registers more than 45.5 ps from the mean at SS
     - 599 of 752
     - 343 of 753 (mean 451.7 ps, worst 531.1 ps)
   * - IR drop VDD, VSS (sign-off's slice model)
     - 5.79%, 9.67%
     - 5.79%, 6.31% (both at a slice's centre node)
   * - DRC, LVS, routing
     - pass, wells (tool), pass
     - pass, wells (tool), pass
   * - placed cells (sign-off), SLVT
     - 41,383, 5.29%
     - 36,148, 3.60%
   * - power on the workload
     - 465.6 mW
     - 463.7 mW (estimate: typical-only SRAM model)

The worst VSS node is no longer on the spine's first row: the straps reach
it, and the largest drop is now at a slice's centre node, where sign-off
puts the slice's whole current, as on VDD.

Sign-off reported FAIL on its record alone (the figures moved beyond the 2%
band from run clean-1), with ir, lvs, slack, clocks, electrical and levels
open under their pending rows; the rows were brought to this run's figures
and sign-off run again with ``--record`` on the same build (commit f53815e):
OPEN, with ir, lvs, slack, clocks, electrical and levels open and 24 checks
passed. The slice's own sign-off, run again on the slice of run clean-1 at
commit 38047c7 for the top's levels check, ended OPEN on its 35 slews, with
20 of 20 control mutants caught with the enable bench.

Flat timing and the project's checks on top-s6e
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - clean-1
     - top-s6e
   * - flat timing, setup at SS (top, inside the slices)
     - -171.4, +3.5 ps
     - -27.0, +5.1 ps
   * - flat timing, hold at SS, FF aged (top); inside the slices at FF aged
     - -35.0, -66.0 ps; +3.5 ps
     - -34.2, -31.8 ps; -1.5 ps
   * - latest register from clk at SS, skew across the slices
     - 652.8 ps, 56.2 ps
     - 609.5 ps, 59.2 ps
   * - clock pins over 50 ps at SS (clock-transition report)
     - 370, worst 170.9 ps
     - 311, worst 130.6 ps
   * - trunk nets off M6 and M7
     - 11 of 13
     - 11 of 13
   * - ``make ir-top``, VDD and VSS
     - 2.07%, 9.70%
     - 1.95% (pass), 2.10%
   * - scan shift, SLVT, floorplan
     - pass
     - pass (17 chains, 1,717 shifts), 3.60%, pass

Trials on the clock (runs top-k1 to top-k3)
-------------------------------------------

Trial top-k1 took run clean-1's tree (``4_cts.odb``) to global routing twice,
once with the clock nets from M4 up as in the flow and once held to M6 and
M7, and read both on the global routes. Held to M6 and M7, every register
clock pin took a via stack from M1, and the tree came out slower, not
faster:

.. list-table::
   :header-rows: 1

   * - clock layers
     - clock pins over 50 ps
     - worst
     - latest register
     - setup, hold
   * - M4 to M7
     - 876
     - 150.1 ps
     - 671.7 ps
     - -126.0, -32.3 ps
   * - M6 and M7
     - 812
     - 202.0 ps
     - 724.4 ps
     - -1,083.6, -99.7 ps

A second trial routed with M6 and M7 first and with M4 to M7 after; the
trunk's guides lay on M6 and M7 after the first pass, and the second pass,
which routes every net again, took them back to M4 and M5
(``set_nets_to_route`` did not keep it to the rest). Holding the trunk alone
to M6 and M7 is still open.

Trial top-k2 (commit e0aaeb3 on run top-s6d's placement) copies and feeds
the east column's gates as the west column's are, and pads the east column's
register groups only to the west column's mean arrival and 20 ps, since
sign-off's port-skew bound is taken from the mean of all port registers,
the west column's offset registers included. Trial top-k3 (commit add563b)
adds a reset copy beside each slice for the sequencer's slice copies and the
slice reset pipeline, whose single spine copy had left run top-s6d 118 ps
short on the global routes. Both were built to global routing and repaired
there on four and three threads, and read with the functional constraints
on the global routes (the same script as ``top_trials_global_route.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - spine padded to
     - setup (endpoints)
     - hold
     - slew pins
     - port registers off the mean
   * - top-s6e
     - 531.1 ps
     - -4.9 ps (2)
     - -18.3 ps (ks_ready)
     - 4,551
     - 748 of 748 (mean 463.0 ps)
   * - top-k2
     - 498.6 ps
     - -11.1 ps (7)
     - -26.8 ps (ks_ready)
     - 4,908
     - 5 of 748 (mean 414.3 ps)
   * - top-k3
     - 466.3 ps
     - -27.1 ps (6, pass-through)
     - +19.5 ps
     - 5,020
     - 1 of 748 (mean 428.9 ps)

The global-route estimate's port-skew count is that script's reading of the
report's rule (all port registers in the mean, the west column's excused
from the bound), not sign-off's; on run top-s6e the script counts 748 of
748 where sign-off counts 343 of 753, so it is pessimistic here. Top-k3's
setup misses are the pass-through from the west to the east stage, which
now has only the 20 ps lead instead of the spine's padding.

Top-k3 routed and signed off
----------------------------

Since detailed routing took only 35 minutes, top-k3's global-route database
was routed too (twelve threads, 0 violations, 757,696 um), finished to GDS
and signed off in its own build folder, at commit add563b, whose flow
differs from the merged one (commit fa52ac9) only in where TOP_EAST_LEAD is
set. That folder had no slice sign-off, so sign-off took no slice power:
its IR drop (1.70%) and power (20.7 mW) leave the slices out and are not
comparable. Against run top-s6e:

.. list-table::
   :header-rows: 1

   * - figure
     - top-s6e
     - top-k3
   * - setup at SS (sign-off)
     - -25.4 ps, 31 endpoints
     - -35.3 ps, 69 endpoints (the constant copies of slice 2)
   * - hold at SS, FF, FF aged (sign-off)
     - -43.6, -24.1, -42.9 ps
     - met, -5.4, -16.5 ps (``ks_ready``)
   * - port registers off the mean at SS
     - 343 of 753
     - 1 of 753 (a slice copy of the read kill, 74.6 ps)
   * - clock slew at TT (sign-off, 60 ps)
     - 39.8 ps, met
     - 79.2 ps, 154 of 6,936 pins over
   * - clock pins over 50 ps at SS (own report)
     - 311
     - 1,122
   * - flat timing, setup and hold at SS (top)
     - -27.0, -34.2 ps
     - -48.2, +4.7 ps
   * - latest register from clk (flat, SS)
     - 609.5 ps
     - 624.0 ps
   * - slew pins over 80 ps at SS
     - 4,893
     - 6,036
   * - placed cells
     - 36,148
     - 37,734

The east column's gate copies each drive up to 16 registers directly, as
the west column's do, but the key-switch queue's registers stand farther
apart: its copies' clock pins reach 114 ps at SS (``ks_queue/store[8]``).
The east column's copies need fewer registers each, or a tree below them,
before top-k3's clock can stand; its port skew and hold show the direction.
The top's mutant draw on this RTL leaves one control survivor (108, a
slice's drain read enable held on), 19 of 20 with the gate bench.
