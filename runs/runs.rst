Runs
====

Each row is one run of the flow that decided something. Figures are the
flow's own, at SS (0.63 V, 100 C) with 5% OCV derates and the locked
uncertainties, scan flops and clock gates in: ideal clocks up to placement,
propagated clocks after the tree. Hold is the worst of SS and FF. The SRAM
views are typical-only with a 10% derate, so every timing figure here is an
estimate.
The record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 7700fac
     - lane
     - synthesis, 64 taps (unit script)
     -
     -
     -
     -
     -
     - 17,948
     -
     - first_synthesis.rst
   * - 2
     - 7700fac, package at 96
     - lane
     - synthesis, 96 taps (unit script)
     -
     -
     -
     -
     -
     - 19,741
     -
     - first_synthesis.rst
   * - 3
     - 70dab70
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 21,419
     -
     - first_synthesis.rst
   * - 4
     - 70dab70
     - lane
     - placement
     - +15.1
     - 0
     - +1.5
     -
     -
     - 22,188
     - 3,485
     - first_placement.rst
   * - 5
     - 70dab70
     - top
     - placement
     - -34.7
     - -34.7
     - -6.4
     -
     -
     - 25,499
     - 3,612
     - first_placement.rst
   * - 6
     - 139917c
     - lane
     - routed, GDS, sign-off
     - +19.6
     - 0
     - +10.1
     - 0
     - 0
     - 23,654
     - 3,591
     - routed_signoff.rst
   * - 7
     - 139917c
     - top
     - routed, GDS, sign-off
     - +66.8
     - 0
     - +10.1
     - 0
     - 0
     - 34,629
     - 4,430
     - routed_signoff.rst
   * - 8
     - afbb33d
     - top
     - global route, stopped by the stage gate (no crosstalk buffering)
     - +29.5
     - 0
     - +10.0
     - 0
     - -
     - 24,982
     - 3,529
     - cell_count.rst
   * - 9
     - 8908655
     - top
     - routed (flow), scan-enable tree kept, outputs buffered
     - +65.6
     - 0
     - +10.1
     - 0
     - 0
     - 25,248
     - 3,539
     - cell_count.rst
   * - 10
     - dd50f09
     - top
     - routed, GDS, sign-off drc, power, ir (new grid)
     - +61.0
     - 0
     - +10.1
     - 0
     - 0
     - 34,980
     - 4,390
     - power_grid.rst
   * - 11
     - 88b7d45
     - lane
     - routed, three draws for the fit
     - +34.9
     - 0
     - +10.1
     - 0
     - 0
     - 23,792
     - 3,606
     - correlation.rst
   * - 12
     - 88b7d45
     - top
     - routed, three draws for the fit
     - +51.5
     - 0
     - +10.1
     - 0
     - 0
     - 35,349
     - 4,403
     - correlation.rst
   * - 13
     - 3d7248b
     - lane
     - routed, GDS, whole sign-off
     - +23.3
     - 0
     - +10.0
     - 0
     - 0
     - 24,223
     - 3,644
     - final_signoff.rst
   * - 14
     - 3d7248b
     - top
     - routed, GDS, whole sign-off
     - +51.9
     - 0
     - +10.1
     - 0
     - 0
     - 25,189
     - 3,574
     - final_signoff.rst
   * - 15
     - b24833c, with a first test_mode tree (not committed)
     - top
     - routed, --only slack,electrical
     - +49.7
     - 0
     - +1.3
     - 0
     - 0
     - -
     - -
     - extraction_and_controls.rst
   * - 16
     - as 15, with repeaters on the trees (not committed)
     - top
     - routed, --only slack,electrical
     - +38.1
     - 0
     - +2.3
     - 0
     - 0
     - -
     - -
     - extraction_and_controls.rst
   * - 17
     - d1e449f
     - top
     - routed, --only slack,electrical
     - +49.3
     - 0
     - +5.7
     - 0
     - 0
     - -
     - -
     - extraction_and_controls.rst
   * - 18
     - 35b4830
     - lane
     - routed, check_rc
     - +31.7
     - 0
     - +8.8
     - 0
     - 0
     - 24,114
     - 3,639
     - extraction_and_controls.rst
   * - 18
     - 35b4830
     - top
     - routed, check_rc
     - +61.2
     - 0
     - +8.2
     - 0
     - 0
     - 25,263
     - 3,593
     - extraction_and_controls.rst
   * - 19
     - 29265b3
     - lane
     - routed, GDS, whole sign-off
     - +28.2
     - 0
     - +9.4
     - 0
     - 0
     - 24,148
     - 3,642
     - release_1.0.rst
   * - 19
     - 29265b3
     - top
     - routed, GDS, whole sign-off
     - +18.7
     - 0
     - +2.1
     - 0
     - 0
     - 25,396
     - 3,568
     - release_1.0.rst
   * - 20
     - 11c92ff
     - lane
     - routed, GDS, whole sign-off
     - +24.1
     - 0
     - +8.7
     - 0
     - 0
     - 24,398
     - 3,665
     - layer_rc_by_load.rst
   * - 20
     - 11c92ff
     - top
     - routed, GDS, check-flat miss
     - +56.6
     - 0
     - +1.9
     - 0
     - 0
     - 24,673
     - 3,533
     - layer_rc_by_load.rst
   * - 21
     - 53e4d55
     - lane
     - as run 20, whole sign-off with the bench of e5cd590
     - +24.1
     - 0
     - +8.7
     - 0
     - 0
     - 24,398
     - 3,665
     - layer_rc_by_load.rst, lane_mutants.rst
   * - 21
     - 53e4d55
     - top
     - routed, ECO, GDS, whole sign-off
     - +56.6
     - 0
     - +10.1
     - 0
     - 0
     - 24,727
     - 3,536
     - layer_rc_by_load.rst
   * - 22
     - scripts of 74eca02 before commit
     - top, statistics ECO
     - four trials of the ECO stage on release 1.1's routed top
     - -192.5 to +13.7
     - 0
     - +10.1
     - 0
     - 0
     - 25,084
     - 3,578
     - eco_stats.rst
   * - 23
     - 7ff2a4f
     - lane
     - ``make signoff`` from a clean checkout, release 1.1's lane
     - +24.1
     - 0
     - +8.7
     - 0
     - 0
     - 24,398
     - 3,665
     - eco_stats.rst
   * - 23
     - 7ff2a4f
     - top, release 1.1
     - as run 21, rebuilt and signed off
     - +56.6
     - 0
     - +10.1
     - 0
     - 0
     - 24,727
     - 3,536
     - eco_stats.rst
   * - 23
     - 7ff2a4f
     - top, statistics ECO (release 1.2)
     - ECO on the routed top, GDS, views, whole sign-off
     - +13.7
     - 0
     - +10.1
     - 0
     - 0
     - 25,084
     - 3,578
     - eco_stats.rst, release_1.2.rst
   * - 24
     - a28b821
     - lane, with spares
     - GDS, views, trial draw and whole sign-off
     - +30.5
     - 0
     - +9.4
     - 0
     - 0
     - 24,468
     - 3,680
     - release_1.3.rst
   * - 24
     - a28b821
     - top, with spares
     - GDS, views, trial draw and whole sign-off
     - +32.0
     - 0
     - +5.0
     - 0
     - 0
     - 26,606
     - 3,730
     - release_1.3.rst
   * - 25
     - daf2905
     - lane, release 1.3
     - ``make signoff`` from a clean checkout
     - +30.5
     - 0
     - +9.4
     - 0
     - 0
     - 24,468
     - 3,680
     - release_1.3.rst
   * - 25
     - daf2905
     - top, release 1.3
     - ``make signoff`` from a clean checkout
     - +32.0
     - 0
     - +5.0
     - 0
     - 0
     - 26,606
     - 3,730
     - release_1.3.rst
   * - 26
     - b51f555
     - top, release 1.4
     - rehearsal of the metal-only ECO on a copy, sign-off timing
     - +32.0
     - 0
     - +5.0
     - 0
     - 0
     - 26,606
     - 3,730
     - release_1.4.rst
   * - 27
     - acf9715
     - top, release 1.4
     - ECO in the main build, project checks, whole sign-off (record row
       missing)
     - +32.0
     - 0
     - +5.0
     - 0
     - 0
     - 26,606
     - 3,730
     - release_1.4.rst
   * - 28
     - dcbe952
     - lane, top and top with the ECO, release 1.4
     - ``make signoff`` from a clean clone (``rxsync_flush`` failed on a
       missing bench copy), then ``--release`` on ``rxsync_flush`` and
       ``rxsync_lane``
     - +32.0
     - 0
     - +5.0
     - 0
     - 0
     - 26,606
     - 3,730
     - release_1.4.rst
   * - 29
     - 56f405e
     - lane, top and top with the ECO, release 1.4
     - ``make signoff`` from a clean checkout, in one piece (all three
       configurations and every project script pass), then ``--release``
       on ``rxsync_lane`` and ``rxsync_flush``
     - +32.0
     - 0
     - +5.0
     - 0
     - 0
     - 26,606
     - 3,730
     - release_1.4.rst
   * - 30
     - 7961838
     - lane and top, SRAM clock gating
     - routed; lane sign-off (its record failed on release 1.4's figures);
       top power check alone
     - +25.1 / +55.7
     - 0
     - +9.3 / +7.4
     - 0
     - 0
     - 24,293 / 25,877
     - 3,674 / 3,669
     - release_1.5.rst
   * - 31
     - 84e292c's top RTL, 7961838's lane
     - top, all top power levers
     - routed; power check alone
     - +79.9
     - 0
     - +5.9
     - 0
     - 0
     - 27,528
     - 3,812
     - release_1.5.rst
   * - 32
     - 0fda380
     - lane, multipliers gated
     - routed; power check alone
     - +29.7
     - 0
     - +9.4
     - 0
     - 0
     - 24,498
     - 3,681
     - release_1.5.rst
   * - 33
     - 0fda380
     - top without the CORDIC lever
     - routed; power check alone (lanes counted at 0 mW, no lane report)
     - +57.1
     - 0
     - +10.1
     - 0
     - 0
     - 27,827
     - 3,809
     - release_1.5.rst
   * - 34
     - 84e292c
     - lane and top
     - routed, hand-off; lane sign-off PASS; project checks: top outline and
       top M5 layer RC missed
     - +29.7 / +32.3
     - 0
     - +9.4 / +10.0
     - 0
     - 0
     - 24,498 / 27,902
     - 3,681 / 3,826
     - release_1.5.rst
   * - 35
     - ca6306c
     - draws of seeds 2, 3 and 4, two rounds
     - routed; layer RC refit (top rewritten, then stable)
     - not tabled
     - not tabled
     - not tabled
     - not tabled
     - not tabled
     - not tabled
     - not tabled
     - release_1.5.rst
   * - 36
     - 6641f2d
     - lane and top
     - routed, hand-off, whole sign-off of both levels with --record, every
       project check, mutants with --seed 2
     - +26.3 / +26.6
     - 0
     - +9.6 / +10.1
     - 0
     - 0
     - 24,423 / 28,180
     - 3,674 / 3,879
     - release_1.5.rst
   * - 37
     - 762dcad
     - lane and top, release 1.5
     - ``make signoff`` from a clean checkout, in one piece (both levels
       and every project script pass), then ``--release`` on
       ``rxsync_lane`` and ``rxsync``
     - +26.3 / +26.6
     - 0
     - +9.6 / +10.1
     - 0
     - 0
     - 24,423 / 28,180
     - 3,674 / 3,879
     - release_1.5.rst
   * - 38
     - 4604566
     - lane and top, release 1.5's RTL at 0.800 ns
     - routed, timing ECO; path classes after placement and the tree;
       power of release 1.5's layouts at 0.800 ns
     - +27.5 / +20.5
     - 0
     - +8.4 / +10.0
     - 0
     - 0
     - 25,357 / 28,145
     - 3,740 / 3,841
     - release_1.6.rst
   * - 39
     - bd0b9a8
     - lane and top, ring bank gates from a register
     - routed, timing ECO, hand-off views
     - +28.9 / +32.2
     - 0
     - +9.2 / +6.7
     - 0
     - 0
     - 25,178 / 27,712
     - 3,731 / 3,806
     - release_1.6.rst
   * - 40
     - bd0b9a8 (run 39's layouts)
     - lane and top
     - whole sign-off of both levels, every project check, power breakdowns
       and idle power at both clocks
     - +29.3 / +35.3
     - 0
     - +9.2 / +6.9
     - 0
     - 0
     - 25,178 / 27,712
     - 3,731 / 3,806
     - release_1.6.rst
   * - 41
     - 2d08a40
     - lane and top, release 1.6
     - ``make signoff`` from a clean checkout, in one piece (lane SIGNOFF
       PASS, top SIGNOFF OPEN on the locked bench's ``registers`` run),
       then ``--release`` on both
     - +29.3 / +35.3
     - 0
     - +9.2 / +6.9
     - 0
     - 0
     - 25,178 / 27,712
     - 3,731 / 3,806
     - release_1.6.rst
   * - 42
     - 8b03d98
     - top, boundary registers in regions over their pins
     - routed, timing ECO; whole sign-off of the top (record fails on the
       new layout's figures, open as run 41), the project's top checks,
       idle power at 0.909 ns 23.449 mW (above 23.42)
     - — / +39.0
     - 0
     - — / +6.5
     - 0
     - 0
     - — / 28,178
     - — / 3,864
     - release_1.6.rst
   * - 43
     - 8b03d98 with ``clock_max_slew`` 55 (not committed)
     - top
     - routed; sign-off's slack, electrical and clocks checks (clock slew
       at TT 63.6 ps on 7 pins, above 60), idle power 23.387 mW
     - — / +22.2
     - 0
     - — / +7.4
     - 0
     -
     - — / 28,445
     -
     - release_1.6.rst
   * - 44
     - 8b03d98 with one region a lane (not committed)
     - top
     - routed (flow figures), idle power 23.713 mW
     - — / +30.9
     - 0
     - — / +10.1
     - 0
     -
     - — / 28,134
     -
     - release_1.6.rst
   * - 45
     - 8b03d98 with the demodulator's regions alone (not committed)
     - top
     - routed (flow figures), idle power 23.486 mW
     - — / +19.3
     - 0
     - — / +5.2
     - 0
     -
     - — / 28,813
     -
     - release_1.6.rst
   * - 46
     - fd3288f (boundary registers in regions, the top's skew bound 45 ps)
     - top
     - routed, timing ECO; sign-off's slack, electrical and clocks checks,
       the checks that give the record's figures, the project's top
       checks, idle power at 0.909 ns 23.28 mW
     - — / +30.4
     - 0
     - — / +9.8
     - 0
     -
     - — / 28,368
     - — / 3,850
     - release_1.6.rst
   * - 47
     - 5f2237d (clone of fd3288f, fast-forwarded during the top's
       sign-off)
     - lane and top, release 1.6
     - ``make signoff`` from a clean checkout, in one piece (lane SIGNOFF
       PASS, top SIGNOFF OPEN on the locked bench's ``registers`` run)
     - +29.3 / +30.4
     - 0
     - +9.2 / +9.8
     - 0
     - 0
     - 25,178 / 28,368
     - 3,731 / 3,850
     - release_1.6.rst
   * - 48
     - 1a03e7f (mended RTL, release 1.6's flow)
     - top
     - routed; project top checks, idle power at 0.909 ns 23.345 mW; stage
       margin missed (+4.2 ps after the tree, +34.3 routed)
     - — / +34.3
     - 0
     - — / +5.8
     - 0
     - 0
     - — / 28,275
     - — / 3,860
     - release_1.6.1.rst
   * - 49
     - 280290a (the tree stage's hold repair keeps the setup margin)
     - lane and top
     - routed; top stage margin met (+32.9 / +38.2 ps), idle 23.405 mW; top
       layer RC M4 capacitance 9.4% off (limit 8%)
     - +29.5 / +38.2
     - 0
     - +9.3 / +10.0
     - 0
     - 0
     - 25,176 / 28,753
     - 3,731 / 3,887
     - release_1.6.1.rst
   * - 50
     - 280290a with round one of the top's layer RC fit
     - top
     - routed; M6 capacitance 8.5% off extraction
     - — / +17.8
     - 0
     - — / +10.1
     - 0
     - 0
     - — / 28,000
     - — / 3,820
     - release_1.6.1.rst
   * - 51
     - fd02177 (round two of the top's layer RC fit)
     - top
     - routed; layer RC 3.0% / 2.34%, idle 23.258 mW; sign-off's clocks
       check fails on port skew 52.8 ps (limit 40)
     - — / +35.4
     - 0
     - — / +9.5
     - 0
     - 0
     - — / 27,936
     - — / 3,829
     - release_1.6.1.rst
   * - 52
     - fd02177 with the port registers' gates moved into the demodulator's
       regions (uncommitted)
     - top
     - routed; port skew 42.0 ps at sign-off
     - — / +45.1
     - 0
     - — / +10.1
     - 0
     - 0
     - — / 28,215
     - — / 3,845
     - release_1.6.1.rst
   * - 53
     - as run 52 with every boundary region opened before the tree
       (uncommitted)
     - top
     - routed; one of 200 paths 7.23% off extraction (limit 5%)
     - — / +22.5
     - 0
     - — / +5.7
     - 0
     - 0
     - — / 27,928
     - — / 3,816
     - release_1.6.1.rst
   * - 54
     - 4a5f3b6 (the demodulator's regions opened before the tree)
     - top
     - routed; sign-off's layout, timing, power and IR checks pass (port
       skew met), idle 23.239 mW, layer RC 4.7% / 3.25%
     - — / +34.7
     - 0
     - — / +6.5
     - 0
     - 0
     - — / 27,558
     - — / 3,800
     - release_1.6.1.rst
   * - 55
     - 40d8ba1 (release 1.6.1)
     - lane and top
     - ``make signoff`` from a clean checkout: both levels SIGNOFF PASS,
       the lane also with ``--release``; layouts equal to run 54's
     - +29.6 / +36.9
     - 0
     - +9.3 / +6.6
     - 0
     - 0
     - 25,176 / 27,558
     - 3,731 / 3,800
     - release_1.6.1.rst
