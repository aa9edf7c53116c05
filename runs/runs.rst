Runs
====

One row for each run that reached a stage worth recording. Timing is at the
slow corner (SS, 0.63 V, 100 C) with the long-life derates and 27 ps of setup
uncertainty; before the clock tree it is taken with ideal clocks and
placement parasitics. Area is standard cells and SRAMs. Figures that involve
the SRAM rest on its typical-only model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 9 9 9 8 7 10

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - slice-p1
     - f585519
     - tac_slice detailed placement, 125.28 x 125.28 um
     - -51.6
     - -368
     - +13.3
     - --
     - --
     - 6,925 (49%)
   * - slice-p2
     - 72d5e96
     - tac_slice detailed placement, 120.53 x 120.96 um
     - -43.0
     - -474
     - +12.6
     - --
     - --
     - 6,925 (51.8%)
   * - slice-p2r
     - 72d5e96
     - slice-p2 plus timing repair after placement
     - -0.5
     - -0.7
     - +12.6
     - --
     - --
     - 6,930 (51.8%)

   * - slice-p3
     - 6b193a6
     - tac_slice detailed placement, 142.56 x 101.52 um (the six-slice outline)
     - -41.7
     - -429
     - --
     - --
     - --
     - 52.4%
   * - slice-r1
     - 6b193a6
     - tac_slice routed, GDS, full sign-off (FAIL: 22 checks pass)
     - -1.0
     - -1.0
     - +4.3 (FF)
     - 0
     - 0
     - 6,022 cells + 1,685 SRAM (55.7%)
   * - slice-r2
     - 6c20c41
     - tac_slice rebuilt from the clock tree with the measured clock-wire RC; routed, GDS, full sign-off (FAIL, netlist unreadable)
     - +5.2
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 6,133 cells + 1,685 SRAM
   * - top-p1
     - 5a28ea2
     - tac_top detailed placement, 479.52 x 239.76 um, slice views from the placed slice
     - -53.2
     - -1,073
     - +8.3
     - --
     - --
     - 27,995 top cells (18.3% outside the slices)
   * - top-p1r
     - 5a28ea2
     - top-p1 plus timing repair after placement
     - -1.7
     - -1.7
     - +17.4
     - --
     - --
     -

   * - top-c1
     - a4387ea
     - tac_top clock tree, scan stitched, views from the routed slice; global route stopped with overflow
     - -250
     - --
     - -15.7
     - not judged
     - --
     -

   * - top-c2
     - a4387ea to e1457a4
     - top-c1's placed top through its clock tree again, stopped before repair, in steps for the west column's clock
     - --
     - --
     - -126.2, then -21.6 (before repair)
     - --
     - --
     -
   * - slice-s3
     - e1457a4 (before)
     - tac_slice from the clock tree, every level split by distance; stopped at global routing
     - -258.9 at global routing
     - -11,510
     - -128.8
     - 0
     - --
     -
   * - slice-s4
     - e1457a4
     - tac_slice from the clock tree, leaf nets split by distance; routed, GDS, full sign-off (FAIL)
     - +0.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,322 cells + 1,685 SRAM (57.8%)
   * - slice-s4e
     - 5f1c065 (before)
     - slice-s4 plus the ECO stage, kept wires and rerouted in place; stopped at 745,000 violations, then with every net rerouted and no cell restriction
     - -150.0
     - --
     - +8.4
     - 0
     - 0
     -
   * - slice-s4f
     - 5f1c065
     - slice-s4 plus the ECO stage (design repair on extracted parasitics, whole block rerouted); full sign-off (FAIL)
     - -37.2
     - -235
     - +8.9 (FF)
     - 0
     - 0
     - 6,324 cells + 1,685 SRAM (57.8%)
   * - slice-s4g
     - b7b86f2
     - slice-s4f plus a threshold-voltage setup repair after the reroute; full sign-off (FAIL: 264 nets open, DRC)
     - +15.2
     - 0
     - +8.9 (FF)
     - 0
     - 264 opens
     -
   * - slice-s4h
     - ac88f5d
     - slice-s4f rebuilt from its routed database with the committed ECO stage; full sign-off OPEN (every miss listed), record check passes
     - -37.2
     - -235
     - +8.9 (FF)
     - 0
     - 0
     - 6,324 cells + 1,685 SRAM (57.8%)
   * - top-r1
     - 5f1c065
     - tac_top from synthesis with the 20 um west column and the west clock; routed to GDS (global route without overflow after 22 extra passes); sign-off without DRC and LVS (FAIL, 22 checks pass)
     - -461.9
     - -54,370
     - -60.3 (FF)
     - 0
     - none beyond a stock block's (245 of 1,225 windows); LVS: 1,896 untapped wells, 4 shorts
     - 6,767 top cells (40,935)
   * - slice-s5a
     - c024e5e
     - ECO stage on the routed database of slice-s4h with a 40 ps setup margin before the reroute, then threshold-voltage swaps in place (10 cells); sign-off timing and routing only
     - +2.3 (-7.2 before the swaps)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 6,325 cells + 1,685 SRAM (57.9%)
   * - slice-s5
     - c024e5e
     - slice-s5a rebuilt by ``make slice-final`` from the committed ECO stage, identical swaps; full sign-off OPEN, 24 checks pass, recorded
     - +2.3
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 6,325 cells + 1,685 SRAM (57.9%)
   * - top-r2
     - c024e5e
     - tac_top from synthesis with the pass-through bands and M6 without adjustment; global route without overflow (3 min 38 s); the repair after it stopped with GRT-0183
     - -391.8 (global route, after design repair)
     - -40,436
     - --
     - 0
     - --
     - --
   * - top-r2b
     - a21248f
     - the top-r2 placement and tree without the repair after global routing; detailed routing not finished at the session's end (493 violations after iteration 5)
     - --
     - --
     - --
     - 0
     - 493 (routing, unfinished)
     - --
   * - top-r3
     - 7073af9
     - tac_top from synthesis at placement density 0.40, twelve threads, on the slice-s5 views; routed without violations after nine passes (2 h 35 min), GDS; full sign-off FAIL only on a pending row left with nothing under it (then OPEN), recorded
     - -210.3
     - -8,330
     - -53.8 (SS)
     - 0
     - 0
     - 6,855 cells (top)
   * - top-r3x
     - 7073af9
     - the repair after global routing on the top-r3 tree, with the tree's non-default rules taken off (three threads, 2 h 38 min); ended without GRT-0183; not routed further
     - -113.3 (global route, after repair)
     - -711
     - -3.5
     - 0
     - --
     - --
   * - top-r3c
     - affdd8c
     - the top-r3 placement with a design repair ahead of the tree stage's timing repair, to global route; not kept
     - -252.5 (global route, functional constraints)
     - --
     - -26.7
     - 0
     - --
     - --
   * - top-r3d
     - affdd8c
     - the top-r3 global placement with the placement estimate on the mean of M2 to M6, to global route; not kept
     - -325.1 (global route, functional constraints)
     - --
     - -37.1
     - 0
     - --
     - --
   * - top-x1
     - af7e110, trial
     - reset copies by region and slice, gate-copy enable trees, pass-through nets kept from hold repair; to global route
     - -71.6 (global route, functional constraints)
     - -3,397
     - -48.9
     - 0
     - --
     - --
   * - top-x2
     - af7e110, trial
     - top-x1 with the reset copies placed in their columns and a 150 ps setup margin on hold repair; to global route; not kept
     - -274.7 (global route, functional constraints)
     - -3,770
     - -101.6
     - 0
     - --
     - --
   * - top-x3
     - af7e110, trial
     - top-x2 with the kept nets in a first hold pass and a second pass over the rest; to global route; not kept
     - -125.4 (global route, functional constraints)
     - -3,276
     - -62.9
     - 0
     - --
     - --
   * - top-x4
     - af7e110, trial
     - top-x2 with a scan chain buffer beside each register whose output runs far, plain hold repair; to global route
     - -71.3 (global route, functional constraints)
     - -1,297
     - -43.5
     - 0
     - --
     - --
   * - top-x5
     - af7e110, trial
     - top-x4 with double width and spacing on M6 for 2,128 long nets; global routing overflowed and was stopped; not kept
     - --
     - --
     - --
     - overflow
     - --
     - --
   * - top-x6
     - af7e110, trial
     - top-x4 with one repeater for each channel cluster of a long bus (6,479 buffers removed); to global route
     - -48.2 (global route, functional constraints)
     - -615
     - -29.7
     - 0
     - --
     - --
   * - top-x6r
     - af7e110, trial
     - top-x6 repaired after global routing with the tree's non-default rules taken off (three threads, 2 h 21 min); not routed further
     - -123.9 (global route, functional constraints)
     - -732
     - +8.5
     - 0
     - --
     - --
   * - slice-e1
     - 3690a71, trial
     - tac_slice clock tree on the clean-1 placement, root nets forked, registers taken off trunk nets, leaf nets split by half perimeter; six passes
     - +8.2 (tree stage, flow margin)
     - 0
     - +15.0 (flow margin)
     - --
     - --
     - --
   * - slice-e2
     - 3690a71, trial
     - ECO stage on the clean-1 routed database, incremental global routing, every other net's guides kept; the detailed router took every net into track assignment and was stopped
     - -57.6 before repair
     - --
     - --
     - --
     - --
     - --
   * - slice-e3
     - 3690a71, trial
     - slice-e1 with the tree builder's rule on every trunk net and up to twelve passes; the splits copied a delay chain, hold repair short at the SRAM write data
     - +8.2 (tree stage, flow margin)
     - 0
     - -14.8 (flow margin)
     - --
     - --
     - --
   * - slice-e4
     - 3690a71, trial
     - slice-e2 with the other nets' guides removed, extraction in the same session; 454,946 violations at 30% of the first pass, stopped
     - --
     - --
     - --
     - --
     - 454,946 (unfinished)
     - --
   * - slice-e5
     - 3690a71, trial
     - slice-e3 with delay-chain links left unsplit; ``clk_regs`` estimated at 83 ps
     - +8.2 (tree stage, flow margin)
     - 0
     - +15.0 (flow margin)
     - --
     - --
     - --
   * - slice-e6
     - a7b91f7
     - tac_slice clock tree with chain ends forked too (158 splits, 16 forks), 5 clock pins over 40 ps on the estimate
     - +8.2 (tree stage, flow margin)
     - 0
     - +15.0 (flow margin)
     - --
     - --
     - --
   * - slice-e7
     - a7b91f7, trial
     - first ECO round on the clean-1 routed database with extraction in its own session, 635 nets routed again; 384 violations after four iterations, stopped
     - -4.6 (repair, 15 ps margin)
     - -6.6
     - --
     - --
     - 384 (unfinished)
     - --
   * - slice-e8
     - 2636805, trial, not landed
     - slice-e7 with the nets beside changed cells routed again too (1,588 nets); 330 violations after eight iterations, 328 of them M1 and M2 spacing markers unchanged since the second, stopped
     - -4.6 (repair, 15 ps margin)
     - -6.6
     - --
     - --
     - 330 (unfinished)
     - --
   * - slice-e9
     - 2636805, trial, not landed
     - tac_slice from the floorplan (identical placement) with the forked clock tree; routed without violations, figures before the ECO stage, which was still running
     - -3.8 (routed, before the ECO)
     - --
     - +6.9
     - 0
     - 0
     - --
   * - top-k1
     - clean-1 database, trial
     - run clean-1's tree to global routing with the clock nets from M4 up and held to M6 and M7; not routed further
     - -126.0 / -1,083.6 (global route)
     - --
     - -32.3 / -99.7
     - 0
     - --
     - --
   * - top-s6b
     - c056615
     - reset copies, slice copies, gate-copy trees, scan branch buffers, cluster collapse, spine rail; stopped at the tree stage (constant copies 100 ps short)
     - --
     - --
     - --
     - --
     - --
     - --
   * - top-s6c
     - 2f159a9
     - table read a cycle ahead through a second port; stopped at the tree stage (head registers 443 ps short)
     - --
     - --
     - --
     - --
     - --
     - --
   * - top-s6d
     - 4122f80
     - tree stage and global routing; the incremental repair on the global routes stopped with GRT-0228
     - -118.5 (global route, before repair)
     - --
     - -15.6
     - 0
     - --
     - --
   * - top-s6e
     - e14b64e
     - top-s6d's tree, repair on the global routes and a second global route, detailed routing (five passes), GDS, sign-off
     - -25.4 (sign-off)
     - -289
     - -43.6 (SS), -42.9 (FF aged)
     - 0
     - 0
     - 6,041 cells + 86,836 slices
   * - top-k2
     - e0aaeb3, trial
     - top-s6d's placement with the east column's gates copied and fed and its groups padded to the west column's mean; to global routing and its repair
     - -11.1 (global route, functional constraints)
     - --
     - -26.8
     - 0
     - --
     - --
   * - top-k3
     - add563b, trial
     - top-k2 with a reset copy beside each slice, from synthesis to global routing and its repair
     - -27.1 (global route, functional constraints)
     - -66
     - +19.5
     - 0
     - --
     - --
   * - top-k3r
     - add563b, trial
     - top-k3 routed (0 violations), finished and signed off without a slice sign-off in its folder
     - -35.3 (sign-off)
     - -910
     - -16.5 (FF aged)
     - 0
     - 0
     - 37,734 cells
   * - top-t1
     - 4bd595d, trial
     - on the slice of clean-1 and its corrected models: gate copies within 24 um, clock estimates on M4 and M5, resistance-aware global routing; to global routing and its repair
     - -5.9 (global route, functional constraints)
     - -21
     - +11.5
     - 0
     - --
     - --
   * - top-t2
     - 73769fa, trial
     - top-t1 with ICGx5 copies and feeds of 16 gates on BUFx24, without resistance-aware routing; to global routing and its repair
     - -29.0 (global route, functional constraints)
     - -70
     - -18.5
     - 0
     - --
     - --
   * - top-t3
     - 3c19a38, trial
     - top-t2 with BUFx16f feeds and the limb registers unpadded; to global routing and its repair
     - -71.6 (global route, functional constraints)
     - -590
     - +21.2
     - 0
     - --
     - --
   * - clean-2
     - b20fedd (slice), be35d9f (top)
     - ``make signoff`` from a clean checkout, both levels to GDS and signed off (release 1.0); slice
     - +5.7 (sign-off)
     - 0
     - +9.9 (FF aged)
     - 0
     - 0
     - 6,327.3 cells + 1,685.4 SRAM
   * - clean-2
     - be35d9f
     - top of the same run, routed (0 violations), GDS, sign-off
     - -83.1 (sign-off)
     - -2,812
     - -4.5 (SS), -25.4 (FF aged)
     - 0
     - 0
     - 6,203.7 cells + six slices
   * - top-t4
     - 8f47bb1, trial
     - derated slice models, hold margins, limb table in a placement region; stopped in global routing (overflow after 30 extra iterations)
     - -132.6 (tree stage, flow's view)
     - --
     - -64.6
     - overflow
     - --
     - --
   * - top-t5
     - 0a8a02e without 8f47bb1, trial
     - derated slice models, hold margin 20 ps, inputs' hold 20 ps early in the flow; to global routing and its repair
     - -16.1 (global route, functional constraints)
     - -34
     - -14.6 (FF aged)
     - 0
     - --
     - --
   * - top-t6
     - 8fed45b, trial
     - top-t5 with ``clk`` above the centre of the column taps; to global routing and its repair (with a 30 ps setup margin in a separate session: -2.4 ps)
     - -10.8 (global route, functional constraints)
     - -36
     - +7.35 (FF aged)
     - 0
     - --
     - --
   * - top-t7
     - 75eec9a, trial
     - top-t6 with the repair's 30 ps setup margin and M5 straps 2.7 um apart, on run clean-2's slice; routed (0 violations), timed extracted in the project's own session (global routes: -12.7 ps, hold +7.1 ps FF aged)
     - -42.5 (routed, functional constraints)
     - -1,302
     - +25.5 (SS), +7.9 (FF aged)
     - 0
     - 0
     - --
   * - clean-3
     - 4cab8a4
     - clean checkout, tac_slice through detailed routing (0 violations); ECO reroute stopped at 3 violations after 40 iterations
     - --
     - --
     - --
     - --
     - --
     - --
   * - slice-f1
     - 4cab8a4, trial
     - run clean-3's ECO stage again on its routed slice with a marker report every iteration, stopped after six: 70 of 77 markers at one SRAM's north-west corner
     - --
     - --
     - --
     - --
     - 77
     - --
   * - slice-f2
     - 9e040f3, trial
     - slew repair on run clean-2's ECO result routing only the 20 changed nets: 991 markers after the first iteration, 849 of them M1 and M2 spacing (not kept)
     - --
     - --
     - --
     - --
     - 991
     - --
   * - slice-f3
     - 9e040f3, trial
     - one net of run clean-2's ECO result routed again alone: 326 markers at 40% of the first iteration (stopped)
     - --
     - --
     - --
     - --
     - 326
     - --
   * - top-u1
     - b7c9f1b, trial
     - slice models with derated setup and hold arcs, on run clean-2's slice; global routes and repair, sign-off's constraints
     - -1.4
     - -1.4
     - +26.4 (SS), +7.0 (FF aged)
     - 0
     - --
     - --
   * - top-u2
     - b7c9f1b + spreading, trial
     - top-u1 with the crossing nets' far-end buffers spread in height (not kept): slews 4,861 against 4,824
     - +2.4
     - 0
     - +24.7 (SS), -2.1 (FF aged)
     - 0
     - --
     - --
   * - slice-f4
     - 9e040f3 + 25% slew margin, trial
     - run clean-4's ECO stage with the routing stage's slew and capacitance margins (80 slew violations, 72 buffers); its reroute stood at 33 markers after its 5th and 6th iterations (eight threads) and was stopped at the session's end
     - --
     - --
     - --
     - --
     - 33
     - --
   * - clean-4
     - 4cab8a4, 9e040f3, a82bf68
     - clean checkout: tac_slice ECO, finishing and sign-off (OPEN: slews); tac_top synthesis to GDS and sign-off (OPEN); own checks; views (release 1.1)
     - slice +2.4, top -73.5
     - top -971.5
     - slice +4.9, top +0.9 (FF aged)
     - 0
     - 0
     - slice 6,303.4 + 1,685.4 SRAM; top 6,537.6 cells + six slices
   * - slice-g1
     - 878fefb + reroute layers, trial
     - run clean-4's ECO stage with the reroute's global route at 0.5 on M2, 0.45 on M3 and 0.15 on M4 and M5 (not kept): the SRAM strip's nets longer, 130 slew pins before the swaps and 110 after (run clean-4: 77 and 69)
     - +1.1 (flow)
     - --
     - --
     - 0
     - 0
     - --
   * - slice-g2
     - 878fefb + reroute layers + 25% slew margin, trial
     - slice-g1's change with the ECO's repair at the routing stage's margins (80 slew violations, 72 buffers); stopped at 762 markers after two iterations once slice-g1 had read worse
     - --
     - --
     - --
     - 0
     - 762
     - --
   * - top-v1
     - 877bf82 (+ the ECO's first draft), trial
     - top with the beat decode in each sequencer copy, on run clean-4's slice, to global routing and its repair (four threads): 0 endpoints under 0 on sign-off's constraints at SS, worst +1.9 ps (run clean-4's global routes: -9.8 ps on 17); slews 4,852; its detailed routing was stopped for the release run
     - +1.9
     - 0
     - +36.1 (SS)
     - 0
     - --
     - --
   * - top-e1
     - 216b86a's eco.tcl, trial
     - the top's ECO stage on run clean-4's routed top (six threads), to its repair: setup -73.5 to +40.4 ps on the ECO's extraction (292 cells resized, 228 of them to a lower threshold voltage); stopped before its reroute. Its first draft stopped with a segmentation fault in the global router during the repair's cell swaps
     - +40.4 (flow)
     - 0
     - -15.7 (flow, both corners)
     - --
     - --
     - --
   * - clean-5
     - 216b86a, 0206b69, 2895043
     - clean clone in a copy of run clean-4's build folder: tac_slice ECO to sign-off (OPEN: slews; the routed database as run clean-4's); tac_top synthesis to GDS with its new ECO and swaps, sign-off (OPEN: slews, clock slew at TT, port skew, tool rows); own checks; views (release 1.2)
     - slice +2.4, top +8.6
     - 0
     - slice +4.9, top +6.8 (FF aged)
     - 0
     - 0
     - slice 6,303.4 + 1,685.4 SRAM; top 6,483.5 cells + six slices
   * - clean-6
     - 3561ed5, ac0efcb
     - clean clone in a copy of run clean-5's build folder: tac_slice as run clean-5 (not rebuilt), sign-off again (OPEN: slews); tac_top from floorplan with the pad groups at most 60 um wide, to GDS and sign-off (OPEN: slews, tool rows, the slice's level); own checks; views (release 1.3)
     - slice +2.4, top +11.6
     - 0
     - slice +4.9, top +5.0 (FF aged)
     - 0
     - 0
     - slice 6,303.4 + 1,685.4 SRAM; top 6,490.7 cells + six slices
   * - slice-h1
     - 5c30a44 + channel fences, trial
     - run clean-5's slice from its floorplan with an exclusive fence over each SRAM channel for its own pair's cells during global placement (not kept): 16 crossing nets (518); placement 221,886 um (156,665); global route 327,502 um (278,140); its repair stopped in the router (GRT-0183)
     - +8.1 (clock tree)
     - --
     - --
     - 0
     - --
     - --
   * - slice-h2 to slice-h4
     - 5c30a44 + channel fences, trials
     - fences of more cells, of the channels' lower half, or kept through the flow (not kept): placement 279,578, 220,262 and 289,639 um; stopped at the clock tree or global route
     - --
     - --
     - --
     - --
     - --
     - --
   * - slice-h5
     - 5c30a44 + wall buffers before global routing, trial
     - 492 buffers at the walls' north ends on run clean-5's clock-tree database (not kept): global route 302,885 um; its repair stopped in the router (GRT-0183)
     - --
     - --
     - --
     - 0
     - --
     - --
   * - slice-h6
     - 3561ed5 + wall buffers in the ECO, trial
     - run clean-5's ECO stage with 226 wall buffers after its repairs (not kept): 180 slew pins before the swaps, 122 after (run clean-5: 77, 69), setup -50.0 ps after 438 swaps
     - -50.0 (flow)
     - --
     - --
     - 0
     - 0
     - --
   * - slice-h7
     - 3561ed5 + wall buffers and a second repair in the ECO, trial
     - slice-h6 with the repairs run again after the split (not kept): 125 slew pins before the swaps, 95 after, setup +1.6 ps after 146 swaps
     - +1.6 (flow)
     - --
     - --
     - 0
     - 0
     - --
   * - top-w1
     - 9e1d279, trial
     - the top's floorplan to clock tree on run clean-5's slice views with pad groups at most 60 um wide: widest pad net 59.1 um (run clean-5: 136.7 um), 396 pad buffers (376)
     - --
     - --
     - --
     - --
     - --
     - --
   * - clean-7a
     - 82658df, stopped
     - run clean-6's build folder with the crossing rule (0.096 um on M6, 1,883 nets) through detailed routing and the clk pin on M7: floorplan to global routing (setup -37.4 ps before the repair, +0.1 ps after); the detailed router took 8 minutes for its first tenth (run clean-6: 1.4) and was stopped
     - +0.1 (global routes)
     - 0
     - -4.1 (global routes)
     - 0
     - --
     - --
   * - clean-7b
     - c6dd3e3, stopped
     - the rule for global routing only and every other M6 track over the slices blocked: detailed routing clean in 43 minutes, 693,624 um (run clean-6: 733,323 um in 51 minutes); the ECO's detailed routing, in the session that had loaded the design with the rule for pin access, took 33 minutes for its first 30% and was stopped
     - -26.0 (routed, before the ECO)
     - --
     - --
     - 0
     - 0
     - --
   * - clean-7
     - 6bb1b47, 8150437
     - run clean-7b's routed top with the ECO's detailed routing in a session of its own, to GDS and sign-off (OPEN: slews, hold at FF on ks_ready, port skew, tool rows, the slice's level); own checks; views; not released
     - top +22.9
     - 0
     - top -11.6 (FF aged), +11.2 (SS)
     - 0
     - 0
     - top 6,469.0 cells + six slices
   * - clean-8a
     - eff2256, failed
     - the ECO stage alone on run clean-7's routed top with the branch mend, whose delay cells ``insert_buffer`` placed off the die (database units given as um): setup -400.8 ps; discarded
     - -400.8
     - --
     - --
     - --
     - --
     - --
   * - clean-8
     - f1ac1e7, 893e417
     - run clean-7's build folder from the clock tree with the east lead of 60 ps, the ECO with slew repair and the branch mend, to GDS and sign-off (OPEN: slews, tool rows, the slice's level; the first run FAIL on two pending rows under which nothing failed); own checks; views
     - top +5.9
     - 0
     - top +10.5 (FF aged), +17.7 (SS)
     - 0
     - 0
     - top 6,589.3 cells + six slices
   * - clean-9
     - 46d141a, trial
     - run clean-8's build folder from the clock tree, whose tree stage came from an overlapping run on working files between 58f6fd9 and 46d141a (lead 60 ps, half roots counted twice by the pad step); ECO with the estimate of its new nets; to GDS and sign-off (OPEN: slews 1,510 pins at SS, tool rows, the slice's level); own checks (clock pins over 50 ps at SS: 37); not released
     - top +9.3
     - 0
     - top +10.4 (FF aged), +18.2 (SS)
     - 0
     - 0
     - top 6,605.3 cells + six slices
   * - clean-10
     - cf8b057, d327aa0
     - run clean-9's build folder from the clock tree at main's flow (46d141a), to GDS and sign-off (FAIL: setup -3.0 ps on 2 ``ks_ready`` paths, port skew 46.5 ps on 1 register; OPEN: slews 1,476 pins at SS, tool rows, the slice's level); own checks (clock pins over 50 ps at SS: 54); not released
     - top -3.0
     - -5.4
     - met
     - 0
     - 0
     - top 6,603.0 cells + six slices
   * - top-y1
     - 791b088
     - trial: the top of the mended ring-reset RTL on run clean-11's clock-tree-stage slice views, six threads, to detailed routing; stopped in its third pass (12,170 violations after the first); 19,045 cells at synthesis, no overflow at global routing, 863,126 um
     - -2.75 (global routes, after repair)
     - -5.2
     - -33.7 (before the ECO)
     - 0
     - --
     - --
   * - clean-11
     - 734eb5f (slice), 78e581a (top), e615bec (top sign-off)
     - release 1.5: an empty build folder on a new machine, the RTL of the ring reset repair; the slice from synthesis (eight threads), sign-off OPEN on its slews alone (figures equal to run clean-5's); the top from synthesis (twelve threads) to GDS, routing stage and ECO reroute to 0 violations, sign-off OPEN (port skew 80 registers, 55.7 ps; slews 1,494 pins at SS; tool rows; the slice's level); own checks (clock pins over 50 ps at SS: 42; trunk layers 2 of 9; flat timing pass)
     - top +9.0, slice +2.4
     - 0
     - top +9.1 (SS), slice +4.9 (FF aged)
     - 0
     - 0
     - top 6,675.2 cells + six slices
   * - clean-12
     - 22082fb (top), 734eb5f and 78e581a (slice, run clean-11's)
     - release 1.6: the top of the credit-write mend and the tree stage that pads the east column to sign-off's mean, from synthesis (twelve threads) in run clean-11's build folder to GDS, ECO reroute to 0 violations, sign-off OPEN (slews 1,655 pins at SS; tool rows; the slice's level); port skew 43.5 ps, 0 of 753; own checks (clock pins over 50 ps at SS: 9, worst 72.1 ps; trunk layers 2 of 9, 1.3 um each; flat timing pass)
     - top +4.2
     - 0
     - top +13.3 (FF aged)
     - 0
     - 0
     - top 6,650.8 cells + six slices
   * - top-a1
     - 44cd7ae
     - trial: run clean-12's routed top with the eight trunk nets routed again on M6 and M7 between the other nets' wires (twelve threads), 0 markers; trunk layers pass; ``clock_branch`` 196.1 um, far arm buffer 83.9 ps at SS; not signed off
     - --
     - --
     - --
     - --
     - 0 (router)
     - as clean-12
   * - clean-13
     - 36d5353 (top), run clean-12's synthesis to ECO global routing
     - trial: the trunk routed first on the ECO's global routes and held as special wiring through the ECO's detailed routing (twelve threads), 0 violations; sign-off FAIL on 2 corner-spacing markers at trunk pins (routing, drc); trunk layers pass; clock pins over 50 ps at SS 8, worst 76.7 ps; port skew 40.0 ps; flat timing pass; not kept
     - top +5.2
     - 0
     - top +12.8 (FF aged)
     - 0
     - 2
     - top 6,650.8 cells + six slices
   * - top-b1
     - 6af8c29 (ECO routing), 64b7d90 (synthesis to global routing)
     - trial: a top built for the trial on slice views from the slice's clock-tree database (seven threads), its global routes taken as the ECO's (no ECO repair); the trunk routed first and held as special wiring grown by 20 nm through the detailed routing of the other nets, 1 marker left (a short between a grown ``clock_tap_1`` box and a NAND2's pin access on M2); trunk layers pass; every neighbour of ``clock_branch`` two tracks away, its arm buffers under 50 ps at SS, worst clock pin 61.4 ps; not signed off
     - --
     - --
     - --
     - --
     - 1 (router)
     - --

Records of the runs that decided something:

- ``size_decision.rst``: first synthesis of both levels and the slice count.
- ``slice_first_placement.rst``: the first placed slices and their worst paths.
- ``bench_and_mutants.rst``: the testbench on the RTL, coverage and the mutant draws.
- ``top_first_placement.rst``: the first placed top and its repeater and slice-view fixes.
- ``slice_first_route.rst``: the first routed slice and its full sign-off run.
- ``slice_second_route.rst``: the slice rebuilt from its clock tree, and the naming fault that spoiled its sign-off.
- ``top_clock_tree.rst``: the top's scan chains and clock tree, and the input hold problem that stops it.
- ``own_checks.rst``: each of the project's own checks failing on a damaged input.
- ``top_input_hold.rst``: the top's input hold, and the west column's clock that meets it.
- ``slice_third_route.rst``: the slice's leaf clock nets, its third routed run and its ECO stage.
- ``top_first_route.rst``: the first top routed to GDS, with the wider west column, and its first sign-off run.
- ``slice_eco_setup.rst``: the slice ECO's setup margin and the threshold-voltage swaps that meet setup.
- ``top_second_route.rst``: why the first top's buses went round the slices, the pass-through bands and the M6 setting, and the repair after global routing.
- ``rtl_freeze.rst``: the RTL freeze and coverage at freeze.
- ``top_third_route.rst``: the spine's density and the top's third route, its first full sign-off with DRC and LVS, and the repair after global routing without the tree's rules.
- ``top_trials_global_route.rst``: trials at global routing on the reset, the gate copies, hold repair and the scan chains, and the long buses' repeaters, and what the port-skew figures imply.
- ``instance_count.rst``: the placed instances of run clean-1 by kind and stage, against the planned size.
- ``top_fourth_route.rst``: the top's RTL and flow changes after clean-1, the runs that stopped, the routed and signed-off run top-s6e, and the clock trials at global routing.
- ``slice_reproducibility.rst``: why run clean-1 did not reproduce slice-s5, the first stage that differs and the floorplan stamp that missed the clock tree's margins.
- ``handoff_reports.rst``: the hand-off views of run clean-1, the derates their timing models lacked, the top's slice models that held no wire delay, and excerpts of the transition and trunk-layer reports.
- ``slice_eco_incremental.rst``: the slice's forked clock roots, trunk rule and registers off trunk nets, and the ECO stage that routes only what it changes.
- ``top_fifth_route.rst``: the slice models without wires, the column gates' clock trials top-t1 to top-t3, and why the long buses' slews did not move.
- ``top_sixth_route.rst``: the slice's chain-end fork and its port skew, the derated slice models and why sign-off refuses them, the limb table's region (top-t4), the hold margins (top-t5), the clock entry above the taps (top-t6), the repair margin on the global routes, the denser M5 grid, the routed trial top-t7, and the buses' crowding over the slices.
- ``slice_eco_markers.rst``: where the slice ECO's reroute stalled, the new global route that let it converge, and why routing a few nets again was left out.
- ``top_seventh_route.rst``: the slice models' derated setup and hold arcs (top-u1), and the crossing buses spread in height (top-u2), which showed that one slice width of M6 between two repeaters misses the slew limit.
- ``slice_eco_layers.rst``: where the slice's last slew pins are (nets that cross an SRAM pair round its north end), and the reroute's layers (slice-g1, slice-g2), which lengthened them.
- ``top_eighth_route.rst``: the beat decode in each sequencer copy, the top's ECO stage on its extraction, and run clean-5.
- ``slice_strip_walls.rst``: fences over the SRAM strip's channels and buffers at its walls (slice-h1 to slice-h7), none of which beat run clean-5's slews.
- ``top_ninth_route.rst``: the pad chains' leaf span (top-w1), flat timing's port budgets counted from the top's own registers, and run clean-6's top.
- ``top_tenth_route.rst``: what sets the slew of the nets that cross a slice, the crossing rule and blocked tracks (runs clean-7a, clean-7b, clean-7), and the clk pin on M7.
- ``top_eleventh_route.rst``: why the ``ks_ready`` hold paths are short and the branch mend, the mean that port skew is judged against and the east lead, the ECO's slew repair and its new nets, the column gates' clock, runs clean-8a and clean-8, the trial run clean-9, and run clean-10.
- ``ring_reset_repair.rst``: the function checks of the ring reset repair, the new case on the previous RTL, and the trial top-y1; run clean-11, which lays out and signs off the repaired RTL, is in ``clean_checkout.rst``.
- ``top_twelfth_route.rst``: why run clean-11's east column missed port skew against sign-off's mean and its east tap's tree net missed the clock transition, the tree-stage trials top-z0 to top-z3, and run clean-12.
- ``top_trunk_route.rst``: where run clean-12's trunk nets leave M6, the trunk routed again after the ECO (trial top-a1), routed first and held through the ECO (run clean-13), and held grown by 20 nm (trial top-b1), none kept; the slice's sign-off run again.
