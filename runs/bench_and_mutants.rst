Testbench, coverage and mutants
===============================

The top-level testbench was written from the specification alone and run on
the RTL as soon as it linted. All nine runs passed at the first try, so the
bench was first shown to fail: a flipped residue in an expected file, a
missing case file, and eleven faults planted in a behavioural stand-in of the
block (pass-through latency 3, drain start one cycle late, the credit and
request-entry rules one cycle off, a drain queue of five, a live limb-table
read, a credit leak and a surplus after ``rst_n``, the overrun write edge off
by one). Each was caught.

Sign-off's function checks at commit 3004825 and later:

.. list-table::
   :header-rows: 1

   * - configuration
     - check
     - result
   * - ``tac_top``
     - bench
     - 9 runs pass, 5.2 s of simulation; 6.000 coefficients per cycle at 6 slices (ratio 1.0)
   * - ``tac_top``
     - coverage
     - 100% of lines, 100% of branches
   * - ``tac_top``
     - mutants
     - 29 of 30 caught over all modules, 18 of 20 in control logic
   * - ``tac_slice``
     - bench (through ``tac_top``)
     - 9 runs pass
   * - ``tac_slice``
     - mutants
     - 29 of 30 caught over all modules, 20 of 20 in control logic with the enable checks from commit 2815178 on (27 and 13 by the port-level bench alone, under the bar of 14)
   * - ``tac_slice``
     - gatesim, synthesized netlist
     - 9 runs pass from three random starts and from all ones

The first mutant runs left survivors that called for better tests:

- A mutant that kept a bank's dropped state after the next group of that bank
  opened survived, because every dropped group was dropped at its first
  accesses. The overrun run now drops groups at their last writes (index 118
  to 127 of their only product, on both banks) and checks the five groups
  that follow. The mutant fails it at cycle 23517.
- Two reducer mutants survived because every modulus in the cases had sparse
  low bits (primes of the form k * 2^16 + 1) and every Barrett constant had
  bit 36 set. The groups run now uses two moduli with dense low bits, driven
  with random operands, and a constant below 2^36. Both mutants are caught.
- Gate-level simulation from all ones first failed on the top's stage-count
  assertion, which fired before any reset had acted. The checks now wait for
  the first reset.

Enable checks
-------------

Run mut-1 (``signoff run signoff/tac_slice.toml --only bench,mutants`` at
commit 3690a71, 2 min 52 s on three cores) gave the figures of run clean-1
again: 27 of 30 mutants caught over all modules and 13 of 20 in control logic.
The seven control survivors change no output of the slice, because a gated
stage is used only when the valid that also gates it is set, and an extra SRAM
read is never used:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - mutant
     - change, as the mutant report gives it
     - caught by
   * - 92
     - ``tac_mul_pipe.v:26``: ``tensor.cross_mul.gate[3].stage_gate.enable`` stuck at 1
     - idle gates
   * - 97
     - ``tac_mul_pipe.v:26``: ``tensor.low_mul.gate[0].stage_gate.enable`` stuck at 1
     - idle gates
   * - 99
     - ``tac_barrett.v:41``: ``rst`` stuck at 1 in ``stage_enable[stage] | rst`` of ``reducer.gate[3]``
     - idle gates
   * - 101
     - ``tac_mul_pipe.v:26``: ``stage_valid[3]`` stuck at 1 in ``stage_valid[stage] | rst`` of ``tensor.low_mul.gate[3]``
     - idle gates
   * - 103
     - ``tac_slice.v:190``: ``bank_arrays[1].component_arrays[1].sums.rd_en`` stuck at 1
     - array reads
   * - 105
     - ``tac_slice.v:153``: ``drain_stage_valid[2]`` stuck at 1 in the enable of ``drain_sum_gate``
     - idle gates
   * - 109
     - ``tac_barrett.v:41``: ``rst`` stuck at 0 in ``stage_enable[stage] | rst`` of ``reducer.gate[5]``, whose registers have no reset
     - reset gates

The design plan states the rules that these mutants break (section Clocks,
clock gating and scan). Sign-off's design check does not let the design's own
bench reach inside the design, so the checks stand in a second bench,
``tac_enable_tb``, given to sign-off as an extra bench of the slice. It
instantiates the top-level testbench, runs its nine cases and adds three
checks for each slice:

- reset gates: every clock gate of the slice clocks at every reset edge,
- idle gates: no clock gate of the slice clocks at an edge at which no stage of
  the slice takes a valid beat and the reset is low,
- array reads and writes: at every edge the slice reads three partial-sum
  arrays for an accumulating product after the first of its group whose read
  is not killed, one for a drain read and none otherwise, and writes three for
  each beat at the write edge.

The checks rebuild the slice's control from its ports with the edges of the
plan, and compare the drain timing of that copy with ``out_valid``. A mutant
run flattens ``tac_slice``, so only its ports, its clock-gate cells and its
SRAM macros keep their names in both the RTL and the mutant builds. The checks
use only these: the slice's ports as ``dut.slice[i].slice_unit`` inside the
top, and probes bound to the cell types ``ICGx1_ASAP7_75t_R`` and
``fakeregfile_128x64``, which take their slice from ``slice[i].slice_unit`` in
their own instance path. A slice in which the probes find no clock gate fails
the reset check.

Each check was seen to fail on a scratch copy of the RTL, outside the
repository, with one mutant's change applied. The bench of the design passes
on each of them (they survived run mut-1), while the enable bench fails every
case:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - mutant
     - first failure (workload case)
   * - 92, 97, 99, 101, 105
     - ``BENCH FAIL cycle 19: slice 0 clocked 1 gated stages with no beat in flight``
   * - 103
     - ``BENCH FAIL cycle 3: slice 0 read 1 partial-sum arrays, expected 0``
   * - 109
     - ``BENCH FAIL cycle 3: slice 0 clocked 26 of its 27 gated stages at a reset edge``

The same checks catch two mutants of the all-modules draw that had survived:
13 (``read_kill`` stuck at 0, which reads three arrays for a killed read; the
overrun case, cycle 4726) and 17 (``command_component == COMPONENT`` stuck at
1 for bank 0, component 1, a second array read at every drain read of bank 0).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``tac_slice``
     - run mut-1, commit 3690a71
     - run mut-2, commit 38b724a
   * - mutants, all modules
     - 27 of 30
     - 29 of 30
   * - mutants, control logic
     - 13 of 20 (bar 14)
     - 20 of 20
   * - bench and mutants
     - 2 min 52 s
     - 3 min 13 s

The one survivor left, mutant 3, holds a sum bit of the reducer's first
estimate tree at 0 (``tac_csa_tree.v:64``). The top was run again as run
mut-top (``--only bench,mutants,coverage`` at commit 38b724a, 9 min 23 s): the
bench passes, coverage is 100% of 495 lines and 183 branches, and 29 of 30
mutants are caught over all modules and 18 of 20 in control logic, as before.
The top does not run the enable checks.

At a release sign-off counts only the design's own bench, and by that bench
the slice still catches 27 of 30 and 13 of 20 (the notes of run mut-2). This
stays open. No bench at the ports can catch these mutants, and the proof that
would set them aside does not finish on the slice. Sign-off runs the enable
bench only in its coverage and mutant checks, so the enable checks were not run
on the netlists.

Reset runs and the top's gate checks
------------------------------------

Run resets-1 (``signoff run signoff/tac_top.toml --only
lock,design,bench,coverage,mutants`` at commit d98abe8, 10 min 6 s on three
cores) passed, with three survivors in the top's draw: 28 of 30 caught over
all modules and 19 of 20 in control logic.

Power-on at the minimum length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every case now powers up with both resets low from the same instant for
exactly their minimum lengths, eight ``clk`` and eight ``ring_clk`` cycles,
instead of 12 and 12.5. Sign-off's gate-level runs from random starts are
meant to cover this, but they need the synthesized and final netlists, which
were not built for these runs, so they have not been repeated at the new
length. As a stand-in, run resets-2 ran every case on the RTL from eight
random starts (Verilator's random initialization, seeds 1 to 8, with the
bench of run resets-4). 60 of the 80 runs pass.

The 20 failures are every case at seeds 1 and 6, at 1 or 2 ns, on the top's
stage-count assertion::

    [1000000] %Error: tac_top.v:457: Assertion failed in tac_tb.dut: 'assert' failed.

In those starts the last stage of the ``clk`` reset synchronizer is 0 and the
stage before it 1. The internal reset is then asserted for the first cycle
alone, which arms the assertions, and drops for a cycle before the power-on
reset arrives, while the slices' ``out_valid`` still hold random values. The
same starts fail with the old power-on length, and no output is judged that
early. The fix is in the RTL (arm the checks on more than one cycle of reset)
and is not made here, so a gate-level run from such a start will fail too.
The design plan notes the hazard (section Resets).

Reset lengths
~~~~~~~~~~~~~

The plan's reason for the minimum length (four cycles of synchronizer, the
rest for the slice reset stages to clear the slice pipelines) did not match
the design, because every valid register clears at the first cycle of reset.
Run resets-3 repeated the four-state reset check (``make xcheck``) on a
scratch copy of its testbench with other lengths:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` (``clk`` cycles)
     - ``ring_rst_n`` (``ring_clk`` cycles)
     - result
   * - 8
     - 8
     - pass
   * - 1, 2, 3
     - 8
     - pass
   * - 4, 6
     - 4, 6
     - pass
   * - 8
     - 3
     - pass
   * - 8
     - 1, 2
     - ``res_valid`` unknown from cycle 733
   * - 1, 2
     - 1, 2
     - ``res_valid`` unknown from cycle 728 and 733

With ``ring_rst_n`` two ``ring_clk`` cycles long, the configuration reset in
the ``clk`` domain ends at cycle 22, while the ring node's write request is
still unknown until its own reset takes it low at cycle 25. The ``clk`` end
takes the unknown request, and ``credit_add`` and then the credit count
become unknown. The plan now gives these bounds, and the eight cycles stay as
the specification's minimum, with margin. In every run the data outputs
(``res_data`` among them) stay unknown after the reset, because the drain
stages take the SRAMs' unknown read data at each reset edge. Only the valid
outputs are defined, which is what the interface requires.

Resets in each cycle of a crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model now steps the two ring handshakes and the reset synchronizers at
the bench's clock edges. On the ``reset_sweep`` case it gives the same 1,718
snapshot requests and the same 312 edges of the ring node's write-busy state
as the RTL (checked once with a probe on a scratch build). The new case
``crossings`` uses it to place ``rst_n`` alone, ``ring_rst_n`` alone and both
in each ``clk`` cycle of one status snapshot handshake (30 trials each, the
handshake being about 27 cycles) and of one write crossing (26 trials each),
from three cycles before the handshake to its end. Each trial is followed by
read-backs of ``CREDIT``, ``REQUESTS`` or ``RESCALE_THRESHOLD``, whose values
the generator checks against the model. The case runs 43,985 cycles in 0.4 s.

It passed at the first try, so it was run on a scratch copy of the RTL whose
ring node does not clear its write request at ``ring_rst_n``. Two cases fail
on it, the other eight pass::

    reset_sweep: BENCH FAIL cycle 11986: ring word 00000005, expected 00000000 under mask ffffffff
    crossings:   BENCH FAIL cycle 35273: ring word 00000005, expected 00000000 under mask ffffffff

The top's survivors
~~~~~~~~~~~~~~~~~~~

Mutants 7 and 96 of run resets-1 change no output: one keeps a slice clock
gate open, the other the operand fan-out gate. Mutant 11 holds the reset of
slice 3 low outside test mode. That slice then finishes the reads in flight
at a reset instead of dropping them, which the top's stage-count assertion
sees as an ``out_valid`` after the reset. No case had a read in flight when
``rst_n`` fell outside test mode (the mid-drain reset of ``clk_reset`` falls
in a credit gap), so the ``crossings`` case now opens with ``rst_n`` in the
middle of a drain at full rate. On a scratch copy of the RTL with mutant 11
the design's bench fails there and passes the other nine cases::

    [589000000] %Error: tac_top.v:457: Assertion failed in tac_tb.dut: 'assert' failed.

The slice's enable bench cannot serve the top, because a mutant run of the
top flattens the whole top, and only the top's ports and its cells keep their
names. A second extra bench, ``tac_top_gate_tb``, runs the ten cases with
probes bound to the clock-gate cells, which find their place in their own
instance path, and times the gates from the ports alone:

- west column and pass-through: the operand input and fan-out gates and the
  two pass-through gates clock exactly at the edges at which their stage takes
  a beat or the top's reset is asserted,
- slice reset: every gate of every slice clocks at each reset edge of the
  slices, two edges after the top's reset,
- idle slices: no slice gate clocks at an edge that no beat (the 11 edges
  after it on the port) and no drain read (the 13 edges before its result
  beat) reaches, other than the four edges before a reset of the slices,
  whose cancelled reads leave no result beat.

Each check was seen to fail on a scratch copy of the RTL with one survivor's
change. The design's bench passes all ten runs on the copies with mutants 7
and 96, and nine of ten on the copy with mutant 11:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - first failure of the gate bench (all ten cases fail)
   * - 7
     - ``test_enable`` inverted at pin SE of ``slice[2].slice_unit.tensor.low_mul.gate[3].stage_gate.gate``
     - ``BENCH FAIL cycle 29: slices clocked 1 gated stages at edge 14, which no beat or drain read reaches``
   * - 11
     - ``slice[3].slice_reset_copy`` stuck at 0
     - ``BENCH FAIL cycle 7: slice 3 clocked 0 of its 27 gated stages at a reset edge of the slices``
   * - 96
     - the reset stuck at 1 in ``beat_valid | reset`` of ``operand_in.fanout_gate``
     - ``BENCH FAIL cycle 13: operand_in.fanout_gate clocked 1 times, expected 0``

Runs resets-4 and resets-5 (``signoff run ... --only
lock,design,bench,coverage,mutants`` at commit 741989d, on three cores) pass.
The figures "by the design's bench" are sign-off's notes of what binds at a
release, where extra benches do not count. The mutant runs read the RTL
without its assertions, so the ``crossings`` reset does not catch mutant 11
there.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - check
     - ``tac_top``, run resets-1
     - ``tac_top``, run resets-4
     - ``tac_slice``, run resets-5
   * - bench
     - 9 runs pass
     - 10 runs pass, 4.9 s of simulation
     - 10 runs pass
   * - coverage, lines and branches
     - 522 of 522, 189 of 189
     - 522 of 522, 189 of 189
     - 140 of 140, 34 of 34
   * - mutants, all modules
     - 28 of 30
     - 30 of 30
     - 29 of 30
   * - mutants, control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - mutants by the design's bench alone
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 13 of 20
   * - bench, coverage and mutants
     - 10 min 6 s
     - 8 min 6 s
     - 3 min 0 s

The slice's survivor is mutant 3 of its draw, as in run mut-2.

Not run or still open:

- Sign-off's gate-level runs (``gatesim``) were not run, since neither
  netlist was built for these runs. The power-on at the minimum length, the
  ``crossings`` case and the gate bench have run on the RTL only, and sign-off
  runs the extra benches only in its coverage and mutant checks.
- The stage-count assertions of the top fail from random starts whose last
  two ``clk`` reset stages hold 0 and 1 (run resets-2). This needs an RTL
  change.
- At a release the top's three survivors still count against the design's
  bench, which catches 28 of 30 and 19 of 20, above the bars of 26 and 14.

Partial-sum reads at the top
----------------------------

Run reads-1 (``signoff run signoff/tac_top.toml --only mutants -j 4`` with the
gate bench of commit 2eab24e, 5 min 34 s on four cores) left one survivor in
the top's control draw::

    108,control,survived,,"rtl/tac_slice.v:186: 'command_component == COMPONENT' stuck at 1, in the logic of slice[4].slice_unit.bank_arrays[1].component_arrays[2].drain_read"

With it, array 5 of slice 4 (bank 1, component 2) is also read at every drain
read of components 0 and 1 of bank 1. The drain multiplexer still picks the
right component, so no output changes, and the gate bench looked only at clock
gates. The slice's enable bench would count the extra read, but it serves only
the slice's own draw.

The gate bench now binds a probe to every ``fakeregfile_128x64``, which takes
its slice, bank and component from ``slice[i].slice_unit``,
``bank_arrays[b]`` and ``component_arrays[c]`` in its own instance path. The
bench rebuilds the bank of each group from the operand port (groups take the
banks in turn, from bank 0 after every reset), and finds the group of each
result beat from the case's result runs, which give the cycle of the group's
last operand beat. At every edge *e* with no reset edge from *e* - 3 to
*e* + 11:

- a result beat in cycle *e* + 11 requires a read of the array of its group's
  bank and of its component in every slice, at its index,
- any other read must fall on the bank of a later product of a group whose
  beat was on the port in cycle *e* - 8, at that beat's index.

Accumulating reads that are due are not required, because the ports do not
show an overrun's kill when it acts. The slice's enable bench counts those.
An array that the probes do not find exactly once fails the check.

We ran the bench with Verilator as sign-off builds it, on scratch copies of
the RTL outside the repository. The gate bench of commit 2eab24e passes
``workload``, ``groups`` and ``ring_reset`` on the copy with mutant 108's
change in bank 1, component 2 alone. The new check fails on it and on two more
copies:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change in ``tac_slice.v``
     - first failure (``workload``; ``groups`` fails too)
   * - line 186, ``command_component == COMPONENT`` forced to 1 in every array
     - ``BENCH FAIL cycle 939: slice 0 bank 0 component 1 read at edge 924, which no drain or accumulating read of its own addresses``
   * - line 186, the same for bank 1, component 2 alone
     - ``BENCH FAIL cycle 1323: slice 0 bank 1 component 2 read at edge 1308, ...``
   * - line 180, ``~beat_first[7]`` left out
     - ``BENCH FAIL cycle 553: slice 0 bank 0 component 0 read at edge 538, ...``

On the RTL all ten cases pass, and the slice's enable bench still passes
``workload`` and ``groups`` with the shared path package:

.. list-table::
   :header-rows: 1

   * - case
     - drain reads
     - accumulating reads
     - edges judged
   * - ``workload``
     - 32,256
     - 69,120
     - 6,934
   * - ``groups``
     - 48,384
     - 624,384
     - 43,428
   * - ``queue``
     - 46,080
     - 0
     - 12,127
   * - ``overrun``
     - 251,136
     - 322,560
     - 63,362
   * - ``credits``
     - 39,168
     - 73,728
     - 15,845
   * - ``limbs``
     - 119,808
     - 0
     - 24,265
   * - ``clk_reset``
     - 24,630
     - 39,402
     - 9,342
   * - ``ring_reset``
     - 11,520
     - 23,040
     - 4,364
   * - ``reset_sweep``
     - 117,504
     - 13,824
     - 44,991
   * - ``crossings``
     - 3,138
     - 2,304
     - 41,014

The ten runs take 10.6 s of simulation on the RTL, against 8.1 s before.
Run reads-2 repeated the mutant check at commit 4db271b (5 min 5 s). Mutant
108 is caught in ``ring_reset``::

    BENCH FAIL cycle 2203: slice 4 bank 1 component 2 read at edge 2188, which no drain or accumulating read of its own addresses

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``tac_top`` mutants
     - run reads-1
     - run reads-2
   * - all modules
     - 30 of 30
     - 30 of 30 (one more proved equivalent and replaced)
   * - control logic
     - 19 of 20
     - 20 of 20
   * - by the design's bench alone
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Only the mutant check was run. The bench, coverage and gate-level checks were
not, and the new check has run on the RTL only.
