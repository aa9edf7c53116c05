First placed slices
===================

Runs slice-p1 and slice-p2 took ``tac_slice`` from synthesis through detailed
placement on square outlines, with scan flip-flops swapped in, two chains
stitched by location, the SRAMs as three mirrored pairs on the south edge,
and the M1 to M5 grid. Timing is the func mode at SS, ideal clocks,
placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - placed instances
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - slice-p1
     - 125.28 x 125.28
     - 39,064 logic
     - 49%
     - -51.6
     - -368
   * - slice-p2
     - 120.53 x 120.96
     - 40,982 (taps included)
     - 51.8%
     - -43.0
     - -474
   * - slice-p2r, repair after placement
     - 120.53 x 120.96
     - 40,963
     - 51.8%
     - -0.5
     - -0.7

The worst paths were the same in both runs::

    reducer.estimate_carry[9] -> reducer.quotient[23]     -51.55   (slice-p1)
    sums.array/rdata_out[3]   -> accumulate[2].low_total  -26.20
    accumulate[0].high_term   -> sums.array/wdata_in[61]   -2.22

The first is the Barrett stage at edge *t* + 6, which adds the two carry-save
rows of ``x * mu`` and keeps the bits above 64. The second is the accumulate
stage at edge 9, which starts at the SRAM's read data, 218 ps after the clock
in its typical view and 254 ps with the derate for a typical-only view.

Both paths are adders that came out as long carry chains. A trial of carry
select and block-propagate forms in the RTL made every adder in the slice
slower, because ABC maps to the period that it is given (909 ps) and then
recovers area on every path up to it, without the flip-flop overhead, the
uncertainty or the derate. The next runs give synthesis a derived, shorter
target instead of changing the RTL.

Slice-p2 meets the placed-timing target of the trial netlist (within 5% of
the period, WNS no worse than -45 ps). Seven pins exceeded the 80 ps
transition limit by up to 5.9 ps (``scan_out[0]`` at 85.9 ps); design repair
after the clock tree is expected to clear them. Not run here: clock tree,
routing, hold at FF.

.. image:: slice_placed_first.png
