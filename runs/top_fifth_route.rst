Top, fifth route (trials top-t1 to top-t3)
==========================================

Trial top-k3 left three faults for the next run: the east column's gate
copies drove registers spread over the column (114 ps of clock slew at SS),
the constant copies of the drain missed setup by 35.3 ps, and the slice
models that the top's flow and sign-off read put the slice's latest clock
arrival some 80 ps earlier than its hand-off model. The trials below were
built to global routing on the slice of run clean-1, on seven threads, and
read on the global routes with the functional constraints at SS.

Slice models without wires
--------------------------

``block_views.tcl`` extracted the routed slice and wrote its Liberty models,
but ``extract_parasitics`` does not annotate the timer: the models held no
wire delay at all. The latest clock arrival in the slow model (no derate)
was 251.8 ps, and 309.1 ps once the extracted SPEF was written and read
back. Setting the cuts' resistance, as sign-off does before it extracts,
left the SPEF byte for byte the same, so the earlier reading of this gap as
a missing via resistance was wrong. The script now writes and reads the
SPEF (commit b20fedd), and every trial here balances the top against the
corrected models.

Changes
-------

- Gate copies hold registers within 24 um of height (``TOP_WEST_GATE_SPAN``).
  The key-switch queue's entries are spread over the whole east column, so
  a copy of 13 of them spanned up to 74 um.
- Clock estimates on M4 and M5, where the router lays the leaf nets. One
  leaf net of the tree builder spanned 128 um with one BUFx12 in top-k3.
- Gate copies of the LVT ICGx5 (34 ps into 11.5 fF at SS against 48 ps for
  the RVT ICGx4), and at most 16 gates on a column feed. A feed of 30 gates
  read 75 ps at its driver in top-t1.
- The head entry's limb register (``limb_select``) is taken back above its
  group's pad buffers (``TOP_EARLY_REGISTERS``). In top-t1 it launched at
  477.7 ps, after two pad buffers (62.7 ps), while the constant copies
  captured at 388.2 ps.

Results on the global routes
----------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - setup (endpoints)
     - hold
     - slew pins over 80 ps
     - clock pins over 50 ps
     - port registers off the mean
     - latest register
   * - top-k3 (for reference)
     - -27.1 ps (6)
     - +19.5 ps
     - 5,020
     - 1,668 (worst 119.5 ps)
     - 1 of 748
     - 550.1 ps
   * - top-t1 (span, clock estimate, resistance-aware routing)
     - -5.9 ps (9), ``limb_select`` to the constant copies
     - +11.5 ps
     - 4,790
     - 1,251 (worst 81.5 ps)
     - 0 of 748
     - 516.3 ps
   * - top-t2 (ICGx5 copies, feeds of 16 gates on BUFx24)
     - -29.0 ps (5), ``beat_valid`` to the spine
     - -18.5 ps (270, the west column's inputs)
     - 4,634
     - 71 (worst 107.1 ps)
     - 0 of 748
     - 533.2 ps

   * - top-t3 (top-t2 with BUFx16f feeds, ``limb_select`` unpadded)
     - -71.6 ps (16), ``beat_valid`` to the spine and the pass-through
     - +21.2 ps
     - 4,881
     - 124 (worst 106.3 ps)
     - 0 of 748
     - 536.4 ps

The clock pin counts are read on the global routes, which ran about half
again above the routed figures in top-k3 (1,668 against 1,122).

Top-t2's feeds of BUFx24 put the west column's registers 34 ps later
(mean 421.2 ps against 387.6 ps), which cost the paths that leave the
column their setup and its inputs their hold. Top-t3 went back to BUFx16f
feeds and kept the limit of 16 gates, and its column was still 28 ps later
(415.4 ps). Top-t2 and top-t3 were also routed without resistance-aware
layer assignment, and their long nets out of the west column missed setup
by up to 72 ps, where top-t1 had none. The flow therefore keeps top-t1's
column feeds and ICGx4 copies, with resistance-aware global routing and the
limb registers unpadded (commit 6201147), and the clock pins of the column
feeds stay open.

Slews
-----

The slew count did not move. The worst pins are the repeaters of the long
buses, and their nets leave the slice rows for the spine: in run top-s6e
``pass_through/net6092`` (a west column repeater to channel 1, 146 um apart)
was routed 179 um, 146 um of it on M2, and ``net3054`` 221 um, 137 um on
M2, where the repair at placement had judged them on M6. Two remedies were
tried on top-t1's databases and dropped:

- Resistance-aware global routing (``ENABLE_RESISTANCE_AWARE``) left the
  count at 4,790, and took 781 s a pass.
- Taking 70% of M2 and M4 out of the spine for the global router
  (``set_global_routing_region_adjustment``) had not finished its global
  route after 30 minutes and was stopped.

A design repair on the global routes, which reads each net on its own
layers, had not finished after 25 minutes on top-t1 and was stopped as
well. The slews stay open with this cause.

Run clean-2
-----------

The flow of commit be35d9f (top-t1's clock structure, the limb registers
unpadded, resistance-aware global routing) was built from a clean checkout
as run clean-2 (``clean_checkout.rst``). On its global routes it read setup
-12.5 ps (``limb_select`` to the constant copies, now launched at 412 ps),
hold -13.4 ps at the west inputs and 0 of 748 port registers off the mean.
Detailed routing took 29 minutes with 0 violations. Sign-off then read:

::

    fail setup/func/SS: -0.083058 ns (at least 0), group_seq/limb_select[1]$_DFF_P_/QN to
         group_seq/slice_copy[2].q_copy[10]$_DFF_P_/D; 96 of 15394 endpoints miss
    fail hold/func_aged/FF: -0.025398 ns (at least 0), ks_ready to ks_queue/visible_count[0]$_SDFF_PP0_/D
    fail port_skew/func/SS/clk: 0.067611 ns (at most 0.04545),
         group_seq/slice_copy[1].read_kill_copy$_SDFF_PP0_/CLK at 0.4823, mean 0.4147; 2 of 753 port registers over

The table's read lost 58 ps from the global to the detailed routes. Its
data path is 944 ps at SS: 145 ps of repeated wire from the sequencer to the
table, 570 ps through the 32-to-1 multiplexer, and 155 ps on to the copies
beside slices 2 and 5. Unpadding the launch was worth 65 ps; the rest needs
the register beside the table or a read one cycle ahead, which were not
tried here. The port skew and the hold at SS, the two faults that the east
column's padding was meant to mend, are nearly closed.
