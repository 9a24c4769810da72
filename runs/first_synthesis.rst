First synthesis and the choice of XCORR_TAPS
============================================

The cross-correlator length ``XCORR_TAPS`` is the sizing parameter of the
lane (rxsync specification, Sizing). It was set once, from the first
synthesis of the whole lane at 64 taps, to the value in the accepted range
of 48 to 96 that comes nearest the estimate of 24,000 cells a lane.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Commit
     - XCORR_TAPS
     - Lane cells
     - Of which lane_xcorr
   * - unit script, SS LVT, 909 ps
     - 7700fac
     - 64
     - 17,948
     - 7,964
   * - unit script, SS LVT, 909 ps
     - 7700fac, package at 96
     - 96
     - 19,741
     -
   * - flow (``make lane-synth``), LVT and SLVT, registers kept
     - 70dab70
     - 96
     - 21,574
     -

At 64 taps the correlator holds 7,964 of the lane's 17,948 cells. Going to 96
taps adds only about 56 cells a tap, because each tap adds one stored
sample and one term of a shared adder tree, so no length in the range
reaches 24,000. 96 is the nearest, and the package now sets it. The model's
sidelobe scan gives REF_OFFSET 670 for 96 taps (largest sidelobe 0.51 of the
main peak, 80 samples away), and the register resets to that value.

The flow's synthesis keeps every register (about 5% more cells than a run
that merges constant and equal registers) so that the sign-off's RTL check
can follow each one. With that, the lane has 21,574 cells and 4,911
registers, and the top has 21,419 cells of its own, above its estimate of
17,000. Four lanes and the top come to about 107,000 synthesized cells
against the estimate of 113,000 placed cells.

Not run here: a synthesis at 48 or 80 taps, which the counts above bracket.
