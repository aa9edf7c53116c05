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
     - 27 of 30 caught over all modules, 13 of 20 in control logic (under the bar of 14)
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

The slice's control draw stays at 13 of 20, under the bar of 14, and is
listed as open. The seven survivors hold a clock-gate enable open, drop the
reset term of a gate whose registers have no reset, or hold an SRAM read
enable high. None of them changes an output: a gated stage is read only when
the valid that also gates it is set, and an extra SRAM read is never used.
The equivalence proof that would set them aside does not finish on the
slice, whose multipliers make it large. The surviving mutants at the top are
of the same kind.
