Layer capacitance fitted by load, and the ECO's hold floor
==========================================================

On the release layouts (run 19) the top's layer RC check found 2 of its 200
worst setup paths outside the 5% target::

    check_rc:    -5.35%   1170.7  1108.1  gather_overflow[1]$_SDFF_PP0_/QN -> u_sync_control.state[1]$_SDFFE_PP0P_/D
    check_rc:    -5.27%   1186.0  1123.5  gather_overflow[1]$_SDFF_PP0_/QN -> u_sync_control.state[0]$_SDFFE_PP0P_/D
    check_rc: paths by error: 0-1% 111, 1-2% 82, 2-3% 5, 3-4% 0, 4-5% 0, over 5% 2

Cause
-----

The worst path lost 24 ps on one net, 26.6 um of M5 on an OAI221xp5 that
extracted at 5.55 fF against 2.92 fF estimated. Two things added up
(correlation record, Cause of run 19's two path misses):

* Capacitance per micron depends on crowding, by about a factor of two
  between the top's logic band and its sparse areas over the lanes, and
  the fit in fF over all nets let the long nets set each layer's value.
  Short nets of 0.5 to 3 fF extracted 13% to 23% above their estimate.
* The fit gave the vias up to 0.18 fF a cut, but the estimate charges no
  via capacitance, so that share never reached any net's estimate.

Fix
---

``flow/check_rc.tcl`` and ``flow/fit_layer_rc.py`` now fit capacitance to
the layers alone, with each net's error taken relative to its whole load
(wire and pins at SS). A stage's delay error follows that ratio, since
drivers are sized to their loads. Resistance is fitted as before, to
layers and vias. The check prints the earlier plain fit for comparison and
does not judge it. The fit was made on the draws (seeds 2, 3 and 4) only:
round one rewrote both files, round two moved no layer by more than 1.9%
(lane) and 4.6% (top), and a third read of the draws after the ECO change
below gave the same. Both levels were then routed again from synthesis
(run 20, 11c92ff).

Run 20 met both layer RC targets, but ``make check-flat`` then failed::

    check_flat: FF worst hold across a lane edge: -2.5 ps
    check_flat:       -2.5 ps  rx1_data[7] -> u_lane1/rx_data_in[7]$_DFF_P_/D
    check_flat: FF own figures: top setup 267.5, hold 1.9; lane setup 205.0, hold 8.7

The top's own FF hold was +1.9 ps, and flat timing read the same path
4.4 ps lower. The ECO stage repaired only ends below zero, so it left
1.9 ps alone. It now repairs the ends below the hold margin once the worst
routed hold lies under ``eco_hold_floor`` (5 ps at both levels). On the
top that added 54 hold buffers in one round (hold 1.9 to 10.1 ps, setup
unchanged at 56.6 ps); the lane, at 8.7 ps, was left as it was (run 21,
53e4d55).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (29265b3)
     - Run 20 (11c92ff)
     - Run 21 (53e4d55)
   * - top layer RC, worst layer
     - -4.6% (M3)
     - -6.6% (M5)
     - -6.7% (M5)
   * - top layer RC, worst of 200 paths
     - **-5.35%**, 2 over 5%
     - +2.93%
     - +2.93%
   * - lane layer RC, worst layer and path
     - +5.6% (M4), +1.08%
     - -1.7% (M5), +1.61%
     - same layout as run 20
   * - top setup / FF hold, flow (ps)
     - +18.7 / +2.1
     - +56.6 / +1.9
     - +56.6 / +10.1
   * - lane setup / FF hold, flow (ps)
     - +28.2 / +9.4
     - +24.1 / +8.7
     - +24.1 / +8.7
   * - flat FF hold (ps)
     - +0.2
     - **-2.5**
     - +4.6
   * - cells, lane and top
     - 24,148 and 25,396
     - 24,398 and 24,673
     - 24,398 and 24,727

Run 19's two paths, timed on its own layout (in the release build) with the
new files, read -2.95% and -2.92%, and every layer of that layout lies
within 5.6%. On runs 20 and 21 these paths are no longer among the top's
200 worst, because its setup slack rose by 38 ps.

What was not checked
--------------------

The estimate still gives one value per layer, so crowding is averaged out:
run 21's top M5 reads 6.7% from its fit, within the target but nearest to
it. The plain fit with via columns, which the check prints and does not
judge, lies up to 28% from the new values on run 21 (top M3). The fit by
load is no measure of wire capacitance in isolation, only of what the
estimate needs for timing.
