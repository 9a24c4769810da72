Release 1.0
===========

Release 1.0 is commit 3e8ef7e. Its layouts are those of
29265b3 (run 19); the commits after 29265b3 up to 3e8ef7e change records
and documents only.

How it was run
--------------

1. A clean clone of 3e8ef7e, with ``build/`` an empty folder, ran ``make
   signoff`` (44 minutes): the whole flow of both levels to GDS and the
   hand-off views, the whole sign-off of both levels, and every project
   script.
2. A second clean clone of the same commit, beside the locked limits and
   reading the same build, ran ``signoff run signoff/rxsync_lane.toml -j 8
   --release`` and then ``signoff run signoff/rxsync.toml -j 8 --release``,
   one at a time.

The ``make signoff`` run's own sign-off compared no lock (its clone had no
locked limits beside it, so ``lock`` was not applicable there); the
``--release`` runs compared the lock.

``make signoff``
----------------

::

   SIGNOFF PASS rxsync_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxsync: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: failed: top-check-rc

Its figures equal run 19's in every digit (lane setup +28.3 ps, hold
+9.5 ps; top setup +18.6 ps, hold +2.1 ps; runs/signoff.csv), so the
flow rebuilt the same layouts from the committed files.

.. list-table::
   :header-rows: 1

   * - Project script
     - Result
   * - ``lane-check-floorplan``, ``top-check-floorplan``
     - pass, 67 and 119 items
   * - ``lane-scan-shift``, ``top-scan-shift``
     - pass, 4 chains of the lane alone and 19 through the top
   * - ``lane-check-targets``, ``top-check-targets``
     - pass: SLVT 11.8% and 12.3%; stage margin 17.9 ps (10.3 ps after the
       tree, 28.2 ps routed) and 13.5 ps (32.2, 18.7)
   * - ``lane-check-rc``
     - pass: worst layer M4 capacitance +5.6%, 200 paths within 1.08%
   * - ``top-check-rc``
     - **fail**: every layer within 8% (worst M3 capacitance -4.6%), but 2 of
       200 paths at -5.35% and -5.27% against 5%
   * - ``check-flat``
     - pass: SS setup +18.7 ps, hold +20.8 ps; FF setup +277.3 ps, hold
       +0.2 ps
   * - ``top-check-ir``
     - pass: VDD 0.963%, VSS 1.467% (limit 2.0%)
   * - ``xprop``
     - pass
   * - ``bench-probe``
     - pass: the start word 12 cycles after the fine-CFO sum on every
       stream of 11 tests
   * - ``eco-repair``
     - pass: the ECO stage repaired the lane routed for a core clock of
       880 ps
   * - hand-off views (``make handoff``, part of ``make signoff``)
     - pass: every view of both levels checked against its final run, both
       hand-off netlists proved equal to the RTL

``signoff run --release``
-------------------------

::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the lock (``lock`` passed) and the record: every main
figure lies within 2% of runs/signoff.csv (``record`` passed, 16 and 17
items), which run 19 wrote. The lane's run took 7.6 minutes, the top's
28.0.

What stays open
---------------

- ``top_layer_rc`` (``signoff/pending``): 2 of the top's 200 worst paths
  at -5.35% and -5.27% against the 5% target; the estimate misses the
  capacitance of a few short nets on weak drivers in the top's logic band
  (runs/correlation.rst). Three fits have been made.
- Five mutants survive the lane's bench, with no better test yet
  (tb/README.rst); the lane still passes its mutant limits (28 of 30, 17
  of 20). Three survivors of the top's bench are argued, not proved.
- Crosstalk is analysed by neither the flow nor sign-off.
- The lane's DRC is sampled by window; four draws passed at 3d7248b.
- Every timing figure through an SRAM rests on typical-only SRAM views
  with a 10% derate, and the SRAM power on the specification's estimates:
  those figures are estimates.

By the project's rule the block is signed off only when both levels give
SIGNOFF PASS and every project script passes. Both levels give SIGNOFF
PASS; ``top-check-rc`` does not pass, so release 1.0 is handed over with
that item open.
