Top, trials at global routing (runs top-x1 to top-x6r)
======================================================

The sign-off of run top-r3 named four causes of the top's setup and slew
misses: the clk reset crossing from the padded spine to the early west
column in one cycle, a hold buffer on the pass-through's shared wire, the
unbuffered enable and scan enable nets of the west column's gate copies, and
the long wires. These trials change the RTL and the flow for them and judge
each change at global routing. None of them is on the main line or routed
further: they are kept as commits of their own on top of af7e110 (branch
``closure``), with the top-x6 state described in full below, for the next
full run.

Every figure below comes from one script on each run's global-route database:
the global-route estimate of the parasitics, the functional constraints at
SS with the long-life derates, and all endpoints counted. The same script on
run top-r3 read -177.6 ps where that run's sign-off read -210.3 ps, so the
estimate is some 30 ps kind on setup; its slew count (5,266) is within 12
pins of sign-off's. The trials ran on six or eight threads, top-r3 on twelve.

Changes
-------

Reset copies (RTL, top-x1 on)
  The last plain stage of the clk reset synchronizer stands three times, one
  for each of the west column, the spine and the east column, and the second
  stage of the slice reset once for each slice. The copies are kept from
  merging by a keep attribute on their always blocks (Yosys merges equal
  registers otherwise; seen in a small test), the floorplan puts the west and
  east copies and their test-mode selects in their columns, and the
  pass-through takes a reset for each of its stages. Reset latency and every
  cycle at the ports are unchanged: the bench, coverage and mutant checks of
  the top pass on the changed RTL (29 of 30 and 18 of 20 mutants, as before).

Gate-copy trees (flow, top-x1 on)
  The tree stage copies each west-column clock gate so that no copy drives
  more than 16 registers; the copies joined the gate's enable and scan
  enable nets, which placement had repaired for one gate, so those nets ran
  the column's length unbuffered (763 ps of slew at the copies' scan enables
  in top-r3). The gates' pins on each such net now get a buffer tree, eight
  pins to a BUFx8. The test for a gate in the column also allows 3 um past
  its edge: in the first attempt at top-x1 one pass-through register stood
  0.2 um past it, its gate was not copied, and its 512 registers were padded
  to the spine's latency; that attempt was stopped in the tree stage.

Hold repair and the scan chain (flow, top-x1 to top-x4)
  Hold repair delays a path at its first driver with a violating load. Where
  the next register of a chain hangs on a long functional wire after its
  first repeater, that driver is the register's own net, so in top-r3 a
  137 ps hold buffer sat on a pass-through path that missed setup by 191 ps.
  Three cures were tried: the west registers' nets kept from the repair
  (top-x1), a setup margin of 150 ps on the hold repair (top-x2), the nets
  kept from a first pass and a second pass over the rest (top-x3), and a
  buffer of its own for the chain beside every register whose output runs
  more than 40 um (top-x4, 554 buffers, added when the chains are stitched).
  Only the last one works: top-x1 left the chains that hang on the register's
  own net unrepaired, top-x2 left ks_ready's input hold 100 ps short, and in
  top-x3 the second pass put a 126 ps buffer after the first repeater.

Channel clusters (flow, top-x6)
  Placement's repair spaces a long bus's repeaters for the slice that it
  crosses, and the move off the slices then stacks them in the next channel,
  one after another: in top-x4 a pass-through path ran through 22 buffers,
  five of them in each channel at about 20 ps each, besides two hops of 170
  to 180 ps over the slices. Where a buffer's only load is another buffer
  within 8 um, the second is now removed, in rounds, so that each cluster is
  one buffer; 6,479 buffers went. The worst pass-through path then has five
  buffers and +205.1 ps.

Wide wires over the slices (top-x5, not kept)
  Double width and spacing on M6 for the 2,128 nets that span more than
  100 um east to west overflowed the global router, which took the rule off
  83 nets and was still iterating after 25 minutes; it was stopped. The
  global-route estimate does not see a wire's width, so the trial could only
  judge room, not time.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - TNS (ps)
     - endpoints
     - hold (ps)
     - slew pins
   * - top-r3
     - as routed and signed off
     - -177.6
     - -5,336
     - 169
     - -57.3
     - 5,266
   * - top-x1
     - reset copies (west copy left in the spine), gate-copy trees, nets kept from hold repair
     - -71.6
     - -3,397
     - 154
     - -48.9
     - 5,356
   * - top-x2
     - copies placed by column, 150 ps setup margin on hold repair
     - -274.7
     - -3,770
     - 94
     - -101.6
     - 5,155
   * - top-x3
     - kept nets in a first hold pass, second pass over the rest
     - -125.4
     - -3,276
     - 93
     - -62.9
     - 5,173
   * - top-x4
     - chain buffers beside registers with far loads, plain hold repair
     - -71.3
     - -1,297
     - 87
     - -43.5
     - 4,682
   * - top-x6
     - top-x4 and one repeater for each channel cluster
     - -48.2
     - -615
     - 61
     - -29.7
     - 4,784

   * - top-x6r
     - top-x6 repaired after global routing, the tree's non-default rules taken off
     - -123.9
     - -732
     - 28
     - +8.5
     - 2,083

Global routing ended without overflow in top-x4 (783,742 um of wire) and
top-x6 (779,546 um; top-r3 829,878 um). In top-x1 the worst setup paths were
the copied reset into the gate enables (-42.6 ps; the west copy had stayed
in the spine, since the database escapes the brackets of its name, which the
floorplan pattern missed) and the drain index into the slices behind a
112 ps hold buffer of the same kind as the pass-through's. In top-x2, whose
hold repair spared setup, the worst path was the chain end to scan_out[12]
(-274.7 ps).

Repair after global routing (run top-x6r)
-----------------------------------------

Run top-x6r repeats the repair after global routing of run top-r3x on the
top-x6 tree, in a folder of its own on three threads, with the non-default
rules taken off the clock nets first: design repair put 4,740 buffers on
2,576 nets, timing repair then ended at -85.6 ps on the flow's own
constraints (top-r3x: -113.3 ps) with 33 endpoints short, and hold repair
added 2,445 buffers and ended at -7.2 ps; the stage took 2 h 21 min. On
the functional constraints the slews fall from 4,784 pins to 2,083 (worst
572.6 ps at slice[3]'s acc_bank pin) and hold is met (+8.5 ps), but setup
moves to the sequencer's single registers that drive all six slices:
group_seq's acc_first (-123.9 ps into slice[0]), acc_index (-84.3 ps),
line_valid[0] (-52.9 ps) and drain_mu (-46.0 ps). Those registers stand
once in the spine and reach the farthest slice along the spine; a
copy for each slice, as the slice reset has in these trials, is the next
step.

What top-x6 leaves
------------------

The worst setup paths of top-x6 are group_seq's line_valid[0] into the six
slices' drain_valid (-48.2 ps: six repeaters of about 20 ps in the spine,
then 94 ps into a slice pin, and the slice's own 60 ps input setup) and
group_seq's head into the drain's modulus and constant registers (-30.6 ps),
a read of the configuration table. Hold misses only on ks_ready into the
east column (-29.7 ps), whose clock is padded to the spine's latency while
the input delay is 0 ps from the mean. The slews are the long wires of the
spine and the configuration table, which only a repair on the global routes
or on extraction reaches (run top-r3x).

Port skew
---------

On the sign-off extraction of top-r3 the east column's port registers lie
within 37 ps of each other (567 to 604 ps with the late derates, by the
same script), yet sign-off reports 737 of 752 port registers more than
45.5 ps from a mean of 472.2 ps. That mean lies between the west column's
registers and the east column's, so it is read here as taken over all port
registers, the offset ones of the west column included, which are only
excused from the bound themselves. If so, with 1,216 input registers in the
west column and 752 port registers elsewhere, the east column can be within
45.5 ps of the mean only while the west column runs at most about 74 ps
ahead of it; top-r3 runs it some 210 ps ahead for the input hold. This is an
inference from the report's figures, not from the command's source.
