Release 1.3
===========

Release 1.3 is commit daf2905. It takes release 1.2's statistics registers
into the RTL (rxsync specification, Release 1.3: an ECO-ready base), adds
spare cell clusters at both levels, and runs both levels through the whole
flow and sign-off again. The commits after daf2905 change records and
documents only.

How it was run
--------------

1. A clean clone of daf2905, beside the locked limits and with ``build/``
   an empty folder, ran ``make signoff`` (59 minutes, run 25): both levels
   to GDS with spares, their hand-off views and checks, the whole sign-off
   of ``rxsync_lane`` and ``rxsync``, and every project script.
2. ``signoff run signoff/rxsync_lane.toml --release`` and then
   ``signoff run signoff/rxsync.toml --release`` ran on that clone's
   build, one after the other.

Run 25 gave the same layouts as run 24 (the main build of a28b821): the
top's ``final.def`` and the lane's ``final.gds`` are identical byte for
byte, and every figure below is the same in both.

Sign-off
--------

::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: both levels and every own script passed

``--release`` on each level::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults

runs/signoff/rxsync_lane.txt and runs/signoff/rxsync.txt hold every check
line of run 25. The project scripts of run 25: floorplan and scan targets
(67 and 119 items), scan shift (4 and 19 chains), SLVT share and stage
margin, layer RC, flat timing, the top's IR check, the four-state
simulation, the start-latency probe, the ECO stage on a missed clock
(870 ps, -8.5 ps to +0.2 ps) and the spare check of both levels all passed.

Before and after
----------------

Release 1.1 and 1.2 figures come from run 23 (``make signoff`` from a clean
checkout of 7ff2a4f, runs/eco_stats.rst and runs/release_1.2.rst), whose
lanes are release 1.1's in both. Release 1.3's figures are run 25's
(``make signoff`` from a clean checkout of daf2905), and each project figure
comes from the make target named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (7f943d1)
     - Release 1.2 (7ff2a4f)
     - Release 1.3 (daf2905)
     - Command
   * - setup at SS, lane
     - +24.0 ps
     - +24.0 ps
     - +30.6 ps
     - sign-off ``slack``
   * - hold at FF, lane
     - +8.8 ps
     - +8.8 ps
     - +9.4 ps
     - sign-off ``slack``
   * - setup at SS, top
     - +57.5 ps
     - +13.9 ps
     - +33.0 ps
     - sign-off ``slack``
   * - hold at FF, top
     - +10.1 ps
     - +10.1 ps
     - +5.0 ps
     - sign-off ``slack``
   * - flat timing, SS setup / hold
     - +24.1 / +15.3 ps
     - +13.7 / +15.3 ps
     - +30.5 / +15.7 ps
     - ``make check-flat``
   * - flat timing, FF setup / hold
     - +269.1 / +4.6 ps
     - +268.8 / +4.8 ps
     - +288.4 / +3.5 ps
     - ``make check-flat``
   * - cells, lane (spares)
     - 24,398
     - 24,398
     - 24,468 (240)
     - final figures
   * - cells, top (spares)
     - 24,727
     - 25,084
     - 26,606 (660)
     - final figures
   * - cells, whole block
     - 122,319
     - 122,676
     - 124,478
     - final figures
   * - starting utilization, lane (with spares' area)
     - 53.0%
     - 53.0%
     - 53.0% (53.2%)
     - floorplan figures
   * - starting utilization, top, lanes as blocks (with spares' area)
     - not recorded
     - as release 1.1
     - 56.8% (56.9%)
     - floorplan figures
   * - static IR drop, lane (sign-off)
     - VDD 0.420%, VSS 0.476%
     - as release 1.1
     - VDD 0.420%, VSS 0.476%
     - sign-off ``ir``
   * - static IR drop, top (sign-off; own check)
     - VDD 1.08%, VSS 1.00%; 0.96%, 1.47%
     - as release 1.1
     - VDD 1.08%, VSS 1.01%; 0.96%, 1.47%
     - sign-off ``ir``; ``make top-check-ir``
   * - layer RC, lane: worst layer, worst of 200 paths
     - M5 -1.7%, 1.61%
     - as release 1.1
     - M5 1.3%, 2.39%
     - ``make lane-check-rc``
   * - layer RC, top: worst layer, worst of 200 paths
     - M5 -6.7%, 2.93%
     - M5 -7.2%, 3.70%
     - M2 -2.6%, 3.59%
     - ``make top-check-rc``
   * - stage margin, lane (after the tree, routed)
     - 14.2 ps (9.9, 24.1)
     - as release 1.1
     - 20.4 ps (10.1, 30.5)
     - ``make lane-check-targets``
   * - stage margin, top (after the tree, routed)
     - 1.7 ps (58.3, 56.6)
     - not judged (release 1.1's tree and routes)
     - 6.4 ps (25.6, 32.0)
     - ``make top-check-targets``
   * - SLVT share, lane and top
     - 16.6%, 14.7%
     - 16.6%, 14.6%
     - 16.2%, 13.6%
     - ``make lane-check-targets top-check-targets``
   * - top core chains 0 and 1
     - 2,220 and 2,221
     - 2,220 and 2,272
     - 2,290 and 2,290
     - ``make top-scan-shift``
   * - top chain 2 (``clk_sample``, latch, ``pclk``)
     - 11 + 88
     - 11 + 88
     - 11 + 88
     - ``make top-scan-shift``
   * - lane chains (three ``clk_core``, one ``clk_sample``)
     - 1,493, 1,493, 1,494, 431
     - as release 1.1
     - 1,504, 1,504, 1,504, 431
     - ``make lane-scan-shift``
   * - mutants, top: sign-off draw, ``--seed 2``
     - 27 of 30, 20 of 20; not drawn
     - 27 of 30, 20 of 20; 24 of 30, 18 of 20
     - 27 of 30, 20 of 20; 26 of 30, 19 of 20
     - sign-off ``mutants``

Trial draw with spares
----------------------

Before the release run, a routed draw of each level with spares (run 24,
the main build of a28b821, whose layouts the release commit rebuilds
unchanged) was signed off with ``--only
equiv,rtl,gatesim,structure,crossings,constrained``, each level with its
own ``--out``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rxsync_lane``
     - ``rxsync``
   * - structure
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - equiv
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - crossings
     - PASS, 5 of 5
     - PASS, 10 of 10
   * - gatesim
     - PASS, 18 of 18
     - PASS, 24 of 24 (see below)
   * - constrained
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - rtl
     - PASS, 7 of 7
     - PASS, 7 of 7

The first draw of the lane stopped in ``equiv`` before any check ran: each
tie net had its tie cell's name, and the netlist reader refused a cell and
a wire of one name (design review, F1). The tie nets were renamed and both
levels routed again from the spare stage, with the same figures.

The top's first ``gatesim`` ran while the bench was being extended, and
failed ``reset_sample`` and ``registers`` on the synthesized and the final
netlist alike, on checks that were still being written. With the committed
bench of ea80437 it passed 24 of 24 on both netlists, from three random
starts and from all ones.

Beside the trial, the project's scan shift passed through all 19 chains
of the stitched final netlists (``make lane-scan-shift top-scan-shift``),
and the CI equivalence proof passed on the lane's placed netlist
(``make lane-equiv``), the spare flops included. Sign-off's ``equiv`` notes
that it compares with ``scan_en`` and ``test_mode`` at 0, where every spare
flop holds its tied value. Nothing needed a pending row.

Pictures
--------

runs/rxsync_lane_final.spares.png and runs/rxsync_final.spares.png mark
each level's spare clusters (run 25). runs/rxsync_final.cells.png shows the
top's cells and wiring up to M5, and runs/rxsync_final.png and
runs/rxsync_lane_final.png the routed levels with their grids.

What stays open
---------------

``signoff/pending`` is empty.

- The top has 44 spare clusters (2.48% of its cells), against about 20 to
  26 that the plan estimated, because the output path's registers in the
  channel between lanes 1 and 2 and the port logic under the lanes need
  clusters of their own (design review, F2).
- 316 buffers, inverters and delay cells of the top outside every spare
  region are not judged by the spare check, 20 of them farther than 20 um
  from a cluster (repeaters on wires across the empty band).
- Flat hold at FF is +3.5 ps across a lane edge (release 1.1: +4.6 ps).
- The ``--seed 2`` mutant draw catches exactly the bar (26 of 30); five
  survivors are argued, not tested (testbench document).
- The top bench now takes about 20 to 24 s of simulation (limit 40 s), and
  its build takes several minutes more than release 1.2's.
- The metal-only ECO itself, and any rehearsal of it, are left to a later
  job. Release 1.1's weaknesses stand (runs/release_1.1.rst).
