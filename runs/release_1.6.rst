Release 1.6
===========

Release 1.6 is commit 5f2237d, the commit of run 47, whose ``make
signoff`` from a clean checkout rebuilt both levels at a core period of
0.800 ns (rxsync specification, Release 1.6: a 1.25 GHz speed grade).
Both levels meet timing at sign-off in both modes at every corner, and
every power, IR, layer RC, stage-margin, floorplan, scan, spare and
idle-power target holds. The lane is signed off. The top is not: the
locked top bench's ``registers`` run fails at 0.800 ns on every RTL,
release 1.5's included, and stays listed in signoff/pending for each
check that runs it. Run 41 (2d08a40) was release 1.6's first sign-off;
run 47 rebuilds the same lane byte for byte, and a top whose boundary
registers stand at the lane edges and the demodulator pins, with the top's
clock tree skew bound at 45 ps (Boundary registers, below). The commits
after 5f2237d change records and documents only.

How it was run
--------------

1. Run 38: release 1.5's RTL (4604566, the clock change alone) through
   the whole flow at 0.800 ns, with the endpoints of ``clk_core`` sorted
   by class after placement and after the tree (``make -f checks.mk
   lane-path-classes top-path-classes``) and the gate report. The power
   check ran on release 1.5's routed layouts of run 37 with the SDC and
   the benches at 0.800 ns, the before figures at one clock.
2. Run 39: the ring banks' clock gates from a register (bd0b9a8) through
   the whole flow and the hand-off views.
3. Run 40: the whole sign-off of run 39's layouts, one level after the
   other, and every project script. Its figures went into
   runs/signoff.csv for the sign-off's record check. The top's
   ``reset_all`` run failed the SRAM wrappers' clock check in the first
   cycle of a random start, which b2a5ea5 fixed (the synthesized netlists
   of both levels stayed byte for byte the same).
4. Run 41: a clean clone of 2d08a40 beside the locked limits, with
   ``build/`` an empty folder, ran ``make signoff``, then ``signoff run
   --release`` on ``rxsync_lane`` and ``rxsync``.
5. Runs 42 to 46: the top from global placement with its boundary
   registers in regions, on a copy of the main build (Boundary registers,
   below); run 42 with the top's whole sign-off, runs 43 and 46 with its
   slack, electrical and clocks checks, and each with the idle power at
   0.909 ns. Run 46's figures went into runs/signoff.csv (5f2237d), from
   its sign-off with the checks that give them.
6. Run 47: a clean clone of fd3288f beside the locked limits, with
   ``build/`` an empty folder, ran ``make signoff``; the clone was
   fast-forwarded to 5f2237d, which changes only the top's rows of
   runs/signoff.csv, while the top was being signed off and before its
   record check. ``--release`` was not run again on run 47 (see
   Sign-off).

Path classes before and after
-----------------------------

Worst setup slack at SS in the functional mode, in ps, with the number of
endpoints below 50 ps. Depth counts the cells of the worst path. The
wire share of every worst path below is under 7%.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 38, placed
     - Run 38, after the tree
     - Run 39, after the tree
     - Run 39, routed
   * - multiplier and adder trees (lane)
     - -53.1 (12 failing, 104 under 50), depth 13, SLVT 38%
     - +22.6 (204), depth 19
     - +22.0 (92)
     - +32.0 (75)
   * - lane boundary (lane side)
     - above 50
     - +29.4 (10)
     - +25.0 (7, ``ctrl_readout`` to ``bank_open``)
     - +28.9 (7)
   * - register to SRAM input (ring chip enable)
     - above 50
     - above 50
     - +25.0 (3), depth 13
     - +37.0 (3)
   * - demodulator ports (top)
     - -36.2 (2 failing), depth 13
     - above 50
     - above 50
     - above 50
   * - CORDIC and NCO (top)
     - +36.0 (35), depth 24, SLVT 71%
     - +43.0 (11)
     - +40.4 (13), depth 27, SLVT 100%
     - +32.2 (37)
   * - combiner squares and sums (top)
     - +49.1 (1)
     - above 50
     - above 50
     - above 50
   * - crossings and reset pins (top)
     - above 50
     - +23.1 (1, ``rst_core_n``)
     - above 50
     - above 50
   * - lane boundary (top side)
     - above 50
     - above 50
     - above 50
     - +46.9 (1)

With the boundary registers at the lane edges and the pins (runs 46 and
47, the same layout), the routed top's classes below 50 ps are the CORDIC
and NCO at +24.6 ps (71 endpoints), the crossings and reset pins at +35.5
ps (1, ``rst_core_n`` to the core reset's first flop) and the combiner at
+45.7 ps (1); the demodulator ports and the lane boundary stay above +50
ps, and the ports' worst output path gains 19.2 ps at sign-off (+141.4 ps
in run 41, +160.6 ps in run 47). These are the flow's routed figures
(``make -f checks.mk top-path-classes CLASS_STAGE=final
CLASS_MARGIN_PS=50`` on run 46's layout); sign-off's worst setup is
+30.4 ps.

Clock gate enables after the tree, with the slack at the gate's enable:

.. list-table::
   :header-rows: 1

   * - Gates
     - Run 38
     - Run 39
   * - lane: straight from a register
     - 16 of 64
     - 19 of 64
   * - lane: ring banks
     - +93 to +109 ps, 11 cells
     - +290 to +339 ps, from ``bank_open``
   * - lane: worst other enable
     - +258 ps (ring sum gate, 2 cells)
     - +180 ps (ring sum gate, 2 cells)
   * - top: straight from a register
     - 58 of 318
     - 58 of 318
   * - top: worst enable
     - +112 ps (output FIFO bank 0, 5 cells)
     - +106 ps (output FIFO bank 1, 7 cells)

Each class and its fix:

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Commit, run, gain
   * - ring bank clock gates
     - logic: the chip enable, 11 cells deep
     - ``bank_open`` one cycle ahead
     - bd0b9a8, run 39: +93 to +290 ps at the gate
   * - lane cross-correlator sum
     - depth (13 cells after placement)
     - sizing and Vt, since a stage would need one on the autocorrelator's
       and ring's sums too
     - run 39: +22.0 ps after the tree, +32.0 routed
   * - output FIFO markers
     - depth of the marker read
     - placement and sizing
     - run 39: above +50 ps after the tree
   * - CORDIC stages
     - depth of two iterations a stage
     - sizing and Vt within the eight stages
     - run 39: +32.2 ps routed
   * - every other class
     - none
     - none
     -

Lane boundary split
-------------------

A lane boundary path has 800 - 30 = 770 ps from flop to flop. The top
keeps 550 ps, as at 0.909 ns, and the lane gets the remaining 220 ps
(329 ps at 0.909 ns). On release 1.5's routed lane at 0.800 ns the lane
used 189 ps from pin to flop and 170 ps from flop to pin (run 38); on
release 1.6's (run 39) it uses 191 ps (``ctrl_readout`` to
``bank_open``) and 164 ps (``corr_x``). The lane's sign-off configuration
keeps the port budget of 550 ps.

Timing, IR, SLVT and cells
--------------------------

Sign-off figures of run 47 at 0.800 ns. The lane's equal runs 40 and 41;
the top's are those of its layout with the boundary registers at the
lane edges and the pins (run 41's top in the table below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup at SS, func (worst path)
     - +29.3 ps (``core_reset`` to ``cfg_write_in``)
     - +30.4 ps (CORDIC stage 1)
   * - hold at FF, func
     - +9.2 ps
     - +10.0 ps (+9.8 ps in shift)
   * - flat timing, SS setup / hold
     - +24.6 / +10.8 ps (run 41: +32.0 / +10.8)
     -
   * - flat timing, FF setup / hold
     - +190.5 / +9.1 ps (run 41: +4.5 ps; release 1.5: +9.6 ps)
     -
   * - port skew at SS, ``clk_core``
     - 7.6 ps (limit 40)
     - 21.7 ps (limit 40)
   * - clock pin slew at TT
     - 34.1 ps (limit 60)
     - 56.0 ps (limit 60; run 41: 33.6)
   * - static IR drop, sign-off VDD / VSS
     - 0.346 / 0.392% (limit 0.5)
     - 0.690 / 0.715% (limit 2.0)
   * - static IR drop, own check VDD / VSS
     -
     - 0.97 / 1.47%
   * - SLVT share after placement / routed
     - 20.6 / 25.7% (release 1.5: 22.0%)
     - 15.7 / 21.8% (release 1.5: 13.5%)
   * - stage margin (after the tree, routed)
     - 6.9 ps (22.0, 28.9)
     - 4.4 ps (20.2, 24.6)
   * - layer RC, worst layer / 200 paths
     - M5 3.2% / 3.62%
     - M4 6.4% / 4.92%
   * - placed cells (spares)
     - 25,178 (240)
     - 28,368 (720)
   * - start latency, read-out rate
     - 
     - 13 cycles, 3.0 cycles a sample

Before and after, with the flow's routed figures for run 38 and the
sign-off's for runs 37 and 41:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 at 0.909 ns (run 37)
     - Release 1.5's RTL at 0.800 ns (run 38)
     - Run 41 at 0.800 ns
     - Release 1.6 at 0.800 ns (run 47)
   * - lane setup / hold
     - +26.5 / +9.6 ps
     - +27.5 / +8.4 ps
     - +29.3 / +9.2 ps
     - +29.3 / +9.2 ps
   * - top setup / hold
     - +27.1 / +10.1 ps
     - +20.5 / +10.0 ps
     - +35.3 / +6.9 ps
     - +30.4 / +9.8 ps
   * - SLVT, lane / top
     - 22.0 / 13.5%
     - 27.0 / 19.5%
     - 25.7 / 24.7%
     - 25.7 / 21.8%
   * - placed cells, lane / top
     - 24,423 / 28,180
     - 25,357 / 28,145
     - 25,178 / 27,712
     - 25,178 / 28,368
   * - stage margin, lane / top
     - 14.1 / 14.2 ps
     - 4.9 / 2.6 ps
     - 6.9 / 8.2 ps
     - 6.9 / 4.4 ps
   * - start latency, read-out rate
     - 13 cycles, 3.0 cycles a sample
     - 13, 3.0
     - 13, 3.0
     - 13, 3.0

The worst routed path of each level at sign-off, func at SS:

::

    lane  core_reset (in) -> port_buffer990 -> _41244_ INVx2 -> rebuffer1063
          -> _41296_ AND2x2 -> hold1620 -> hold2705 -> cfg_write_in/D
          arrival 0.9027 ns, required 0.9320 ns, slack 0.0293 ns (MET)
    top   u_cordic.stage_rotate[1] -> u_cordic.g_stage[1].u_stage.out_x[29]/D
          slack 0.030368 ns (MET), run 47 (run 41: out_y[29], 0.03525 ns)

Power before and after at one clock
-----------------------------------

Power in mW at TT on each level's ``workload`` run, both at 0.800 ns.
Before is release 1.5's routed layout of run 37 with the SDC and bench at
0.800 ns (runs/power/release_1.5_0.800ns_*.txt), after is run 47 (the
lane's equals runs 40 and 41; the top's own was 24.21 mW in run 41).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - power (the top: the block)
     - 34.98
     - 37.68 (goal 39.0)
     - 164.51
     - 175.17 (goal 186.4)
   * - the top's own
     -
     -
     - 24.59
     - 24.45 (plan 30.4)
   * - SRAMs, fixed and Liberty
     - 25.10
     - 27.66
     - 18.72
     - 18.72
   * - clock / sequential / combinational
     - 1.46 / 4.16 / 4.26
     - 1.45 / 4.19 / 4.38
     - 2.66 / 2.07 / 1.13
     - 2.45 / 2.10 / 1.18
   * - leakage
     - 0.71
     - 0.72
     - 0.45
     - 0.46

The lane's 2.70 mW rise is the ring: its three banks are clocked in about
35% of the cycles instead of 9%, since each opens in every cycle that may
read (ring SRAMs 1.36 to 3.91 mW). The lane's logic rises by 0.15 mW.

The top's own idle-listening power (``make idle-power-1g1`` and ``make
idle-power``, noise run, 2,500 to 25,500 ns, less the four lanes):

.. list-table::
   :header-rows: 1

   * - Core clock
     - Release 1.5
     - Release 1.6
   * - 0.909 ns
     - 23.42 mW
     - 23.28 mW (must not exceed 23.42; run 41: 23.14)
   * - 0.800 ns
     - 23.73 mW
     - 23.56 mW (run 41: 23.41)

Pictures
--------

runs/rxsync_final.cells.png (the top, wiring up to M5),
runs/rxsync_final.png and runs/rxsync_lane_final.png (both levels with
their grids), runs/rxsync_final.spares.png and
runs/rxsync_lane_final.spares.png (spare clusters), and
runs/rxsync_place.png and runs/rxsync_lane_place.png (placed), all of run
47's layouts; the lane's equal run 39's, which run 41 rebuilt.

Sign-off
--------

Run 47's ``make signoff`` from a clean clone of fd3288f, fast-forwarded
to 5f2237d (runs/signoff.csv only) while the top was being signed off,
beside the locked limits and with ``build/`` an empty folder, ran in one
piece in 80 minutes (a CI rehearsal ran beside it). Its lane layouts
equal run 41's byte for byte, and its top figures equal run 46's, which
the record check compared with runs/signoff.csv.

::

    SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rxsync (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
        not applicable: frozen, antenna, rebuilt
    OPEN  bench        16 of 17 items passed
            fail run/test=registers,...: BENCH FAIL, after: 84701.7 ns  stream 0: theta error 2 (tolerance 48)
    PASS  faults       2 of 2 items passed
    PASS  record       18 of 18 items passed

The full check lines are in runs/signoff/rxsync_lane.txt and
runs/signoff/rxsync.txt. Every project script passed as make runs them:
``lane-check-floorplan`` (67 items), ``top-check-floorplan`` (124, the
boundary registers judged), ``lane-scan-shift`` (4 chains),
``top-scan-shift`` (19), ``lane-check-targets`` and ``top-check-targets``
(SLVT, stage margin), ``lane-check-rc``, ``top-check-rc``,
``check-flat``, ``top-check-ir``, ``xprop``, ``eco-repair``,
``lane-check-spares``, ``top-check-spares``, ``lane-power-breakdown``,
``top-power-breakdown``, ``power-breakdown-bad``,
``top-power-breakdown-bad``, ``idle-power``, ``idle-power-1g1`` and
``idle-power-bad``. ``bench-probe`` ended open, with the ``registers`` run
as its listed miss. The target's last lines read "signoff: rxsync_lane
PASS", "signoff: rxsync OPEN" and "every own script passed, open at:
rxsync (signoff/pending)".

``signoff run --release`` was not run again on run 47. Run 41 ran it on
the same lane layout (SIGNOFF PASS, 29) and on its top (SIGNOFF FAIL on
bench, coverage, mutants and gatesim alone, the four checks that
signoff/pending lists for the ``registers`` run, since the release bars
take no open item). Run 47's top has the same four checks open.

Run 41's sign-off, on 2d08a40, ran in one piece in 67 minutes, with the
same verdicts: SIGNOFF PASS for the lane, with ``--release`` too, and
SIGNOFF OPEN for the top, whose ``--release`` failed on the four open
checks alone.

Boundary registers
------------------

The plan puts the top's capture registers at each lane's edge and the
demodulator's port registers at the pins. In run 41 timing-driven
placement put them up to 269.1 um (lane 3), 150.9 um (lane 0), 148.3 um
(lane 2) and 30.1 um (lane 1) from their lane's pins, and up to 148.2 um
from the demodulator pins, at the north end of the channel between lanes
1 and 2, though every boundary path met its budget. Regions over the
pins (``flow/boundary_regions.tcl``) were taken through the top's flow
from global placement, on the main build's synthesis and floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - Regions, tree
     - Distance from the pins
     - Setup / hold
     - Idle power at 0.909 ns
   * - 41
     - none; skew bound 30 ps
     - up to 269.1 um
     - +35.3 / +6.9 ps (sign-off)
     - 23.14 mW
   * - 42
     - each run of 24 lane pins and of 24 demodulator pins; 30 ps
     - within 16.1 um (lanes), 15.5 um (ports)
     - +39.0 / +6.5 ps (sign-off)
     - 23.449 mW
   * - 43
     - as run 42, slew bound 55 ps instead of 45
     -
     - +22.2 / +7.4 ps (sign-off)
     - 23.387 mW
   * - 44
     - one band a lane, the ports as run 42; 30 ps
     - lanes up to 77.1 um
     - +30.9 / +10.1 ps (flow)
     - 23.713 mW
   * - 45
     - the ports alone, as run 42; 30 ps
     - 
     - +19.3 / +5.2 ps (flow)
     - 23.486 mW
   * - 46
     - as run 42; skew bound 45 ps
     - within 16.1 um (lanes), 15.5 um (ports)
     - +30.4 / +9.8 ps (sign-off)
     - 23.28 mW

Run 42 met every target but the idle power. The top's whole sign-off
ended as run 41's, open on the ``registers`` run, and failed the record
check alone, which compared with run 41's figures; ``top-check-floorplan``
with the boundary registers judged, ``top-check-targets``,
``top-check-spares`` (with the west grid and foot1 one column wider),
``top-scan-shift``, ``top-check-rc``, ``check-flat`` and ``top-check-ir``
passed. Run 43 failed sign-off's clock slew at TT (63.6 ps at
``sb_data[10]``'s register, 7 pins over the limit of 60) and the
electrical check (a ``scan_en`` buffer's input at 0.328 ns, limit 0.32).
Under the skew bound of 30 ps the tree builder, which keeps about 52 ps
of it back for legalizing and routing (CTS-0911), balanced the moved
registers with 91 to 105 buffers above the leaves, against 51 in run 41,
and the tree's power in the idle run rose from 1.73 mW to 1.99 to 2.33
mW. With 45 ps (run 46) it used 82, the idle power fell under its bound,
and sign-off's slack, electrical and clocks checks and every project
check of the top passed. Run 47 rebuilt run 46's flow from a clean
checkout. The floorplan check with the boundary registers judged fails,
as it must, on a copy of the placed layout with a capture register of
lane 3 and the ``out_valid`` register moved to the middle of the band
(``make -f checks.mk top-check-floorplan-bad``).

What failed or went unchecked
-----------------------------

- The top's sign-off: the locked bench's ``registers`` run fails at 0.800
  ns, and with it the top's gate-level runs, coverage and mutants cannot
  pass (signoff/pending). Release 1.5's RTL fails it the same way (run
  38), and a copy of the bench outside the repository with its ``pclk``
  window narrowed passes it.
- The top's mutant draws are not judged at 0.800 ns, so the top's
  ``--seed 2`` miss of release 1.5 (24 of 30) could not be measured again.
- The ring banks' chip enable and address, and the top's SRAM inputs,
  are still decided in the access cycle. Only the ring banks' clock gates
  take a register; 19 of 64 gate enables in the lane and 58 of 318 at the
  top come straight from a register (rxsync specification, Clock gate
  enables).
- The boundary registers stand at the lane edges and the demodulator
  pins only with the top's clock tree skew bound at 45 ps; under 30 ps
  every form tried raised the top's idle power above its bound, and the
  idle figure moves by up to 0.59 mW between placements of the same
  netlist (Boundary registers).
- The ring's clock gating now costs 2.55 mW a lane against release 1.5's
  power intent.
- The top's clock slew at TT is 56.0 ps against sign-off's 60 (33.6 ps
  in run 41), at the output FIFO's port registers, and its stage margin
  4.4 ps. Flat hold at FF is +9.1 ps (run 41: +4.5 ps; release 1.5:
  +9.6 ps). The top's M4 capacitance is 6.4% off extraction against 8%,
  and one of its 200 paths 4.92% against 5%.
- 1,322 top repeaters lie outside every spare region (523 in run 41), 23
  farther than the reach (farthest 85.9 um), and the top has 48 spare
  clusters (44 in run 41).
- The flow's first attempt at run 39 stopped at placement on 29.5% SLVT,
  with an earlier form of the ring change that also took every frame step
  into a register ahead of the lane's input flops; that form was dropped.
- Crosstalk is not analysed, and the DRC runs on sampled windows.
