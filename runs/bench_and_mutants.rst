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
