Release 1.1
===========

Release 1.1 is commit 7f943d1. Its layouts are those of
53e4d55 (run 21), with the lane testbench of e5cd590; the commits after
53e4d55 up to 7f943d1 change the testbench, records and documents only.
Against release 1.0 it fits the layer capacitance by load, gives the ECO
stage a hold floor of 5 ps, and adds the lane bench's flush test with
results in flight (runs/layer_rc_by_load.rst, runs/lane_mutants.rst).

How it was run
--------------

1. A clean clone of 7f943d1, beside the locked limits and with ``build/``
   an empty folder, ran ``make signoff`` (42 minutes): the whole flow of
   both levels to GDS and the hand-off views, the whole sign-off of both
   levels, and every project script.
2. In the same clone, on the same build, ``signoff run
   signoff/rxsync_lane.toml -j 8 --release`` and then ``signoff run
   signoff/rxsync.toml -j 8 --release`` ran one at a time.

``make signoff``
----------------

::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: both levels and every own script passed

Both sign-offs compared the lock and the record (``lock`` and ``record``
passed), and their figures equal run 21's in every digit (lane setup
+24.0 ps, hold +8.8 ps; top setup +57.5 ps, hold +10.1 ps;
runs/signoff.csv), so the flow rebuilt the same layouts from the
committed files.

.. list-table::
   :header-rows: 1

   * - Project script
     - Result
   * - ``lane-check-floorplan``, ``top-check-floorplan``
     - pass, 67 and 119 items
   * - ``lane-scan-shift``, ``top-scan-shift``
     - pass, 4 chains of the lane alone and 19 through the top
   * - ``lane-check-targets``, ``top-check-targets``
     - pass: SLVT 16.6% and 14.7%; stage margin 14.2 ps and 1.7 ps
   * - ``lane-check-rc``
     - pass: worst layer M5 capacitance -1.7%, 200 paths within 1.61%
   * - ``top-check-rc``
     - pass: worst layer M5 capacitance -6.7%, 200 paths within 2.93%
   * - ``check-flat``
     - pass: SS setup +24.1 ps, hold +15.3 ps; FF setup +269.1 ps, hold
       +4.6 ps
   * - ``top-check-ir``
     - pass: VDD 0.963%, VSS 1.467% (limit 2.0%)
   * - ``xprop``
     - pass
   * - ``bench-probe``
     - pass
   * - ``eco-repair``
     - pass: the ECO stage repaired the lane routed for a core clock of
       880 ps
   * - hand-off views (``make handoff``, part of ``make signoff``)
     - pass: every view of both levels checked against its final run

``signoff run --release``
-------------------------

::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the lock (``lock`` passed) and the record: every main
figure lies within 2% of runs/signoff.csv (``record`` passed, 16 and 17
items), which run 21 wrote. The two runs took 34.8 minutes together.

What stays open
---------------

``signoff/pending`` is empty. These weaknesses are listed:

- One value per layer averages crowding, about a factor of two between
  the top's logic band and its areas over the lanes; the top's M5 lies
  6.7% from its fit, against the 8% target.
- Routing takes up to 15 ps of the top's hold at FF, which the ECO stage
  restores; flat hold at FF is +4.6 ps.
- Three survivors of each bench are argued, not proved (testbench
  document). The interface leaves open what a flush does to lane results
  in flight, so the lane bench accepts a dropped result there.
- Crosstalk is analysed by neither the flow nor sign-off.
- The lane's DRC is sampled by window; four draws passed at 3d7248b.
- Every timing figure through an SRAM rests on typical-only SRAM views
  with a 10% derate, and the SRAM power on the specification's estimates:
  those figures are estimates.

By the project's rule the block is signed off when both levels give
SIGNOFF PASS and every project script passes; release 1.1 meets it.
