Release 1.5
===========

Release 1.5 is commit 762dcad, the commit of run 37, whose ``make
signoff`` from a clean checkout signed off both levels in one piece. It
lowers the power of each level at 1.1 GHz with release 1.4's function and
benches (rxsync specification, Release 1.5: power recovery at 1.1 GHz).
Release 1.4's flush fix is now in the RTL, and both levels went through
the whole flow again, spares included. The commits after 762dcad
change records and documents only.

How it was run
--------------

1. Measure first: flow/power_breakdown.py on run 29's sign-off data of
   release 1.4 (``make lane-power-breakdown top-power-breakdown``), and the
   top's idle-listening power with ``signoff/rxsync_idle.toml`` on release
   1.4's top. The reports are in runs/power/.
2. Run 30: SRAM clock gating (7961838) through the flow, the lane's whole
   sign-off and the top's power check alone (``--only power`` with its own
   ``--out``).
3. Runs 31 to 33: the flop-gating and CORDIC levers, each judged with the
   power check alone on its own routed layout: run 32 the lane with its
   multipliers gated, run 31 the top with every top lever, run 33 the top
   without the CORDIC lever.
4. Run 34: the main build of 84e292c, the whole sign-off of the lane and
   every project check. The top's floorplan check missed its outline
   (478.764 against 478.872 um) and its layer RC check missed on M5
   (-12.0%); ca6306c holds the lane's outline and 6641f2d refits the top's
   layer RC on three draws (run 35, two rounds).
5. Run 36: the main build of 6641f2d, the whole sign-off of both levels
   with ``--record``, every project check, and both mutant draws of both
   levels.
6. Run 37: a clean clone of 762dcad beside the locked limits, with
   ``build/`` an empty folder, ran ``make signoff`` (81 minutes),
   then ``signoff run --release`` on ``rxsync_lane`` and ``rxsync``, one
   after the other.

Breakdown before and after
--------------------------

Release 1.4's figures are from run 29's sign-off data
(runs/power/release_1.4_*.txt), release 1.5's from run 37
(runs/power/release_1.5_*.txt). Power in mW at TT on each level's bench
run ``workload``.

.. list-table::
   :header-rows: 1

   * - Lane (``rxsync_lane``)
     - Release 1.4
     - Release 1.5
   * - power
     - 45.85
     - 34.63
   * - internal / switching / leakage
     - 20.81 / 4.34 / 0.70
     - 9.87 / 4.05 / 0.71
   * - clock / sequential / combinational
     - 1.56 / 4.54 / 4.21
     - 1.36 / 4.01 / 4.21
   * - macro (20.0 fixed and the SRAM Liberty)
     - 35.54
     - 25.05
   * - ``logic_power_mw``
     - 10.31
     - 9.58
   * - cross-correlator
     - 5.39
     - 5.55
   * - autocorrelator (with its two SRAMs' Liberty power)
     - 7.33
     - 4.57
   * - ring (with its three SRAMs' Liberty power)
     - 9.94
     - 1.72
   * - derotator
     - 0.49
     - 0.35
   * - sample FIFO
     - 0.19
     - 0.18
   * - clock tree buffers
     - 1.51
     - 1.29
   * - flops behind a clock gate
     - 78.2%
     - 88.4%

.. list-table::
   :header-rows: 1

   * - Top (``rxsync``)
     - Release 1.4
     - Release 1.5
   * - power of the block, each lane at its own run's figure
     - 219.31 (4 x 45.85 + 35.90)
     - 162.80 (4 x 34.63 + 24.27)
   * - the top's own
     - 35.90
     - 24.27
   * - internal / switching / leakage
     - 14.58 / 2.88 / 0.44
     - 3.53 / 2.30 / 0.45
   * - clock / sequential / combinational
     - 3.20 / 4.36 / 1.05
     - 2.42 / 2.01 / 1.12
   * - the top's own SRAMs (18.0 fixed and the Liberty)
     - 27.30
     - 18.72
   * - ``own_logic_power_mw`` (``power_mw - macro_power_mw``)
     - 8.61
     - 5.55
   * - combiner (with its history SRAM's Liberty power)
     - 5.38
     - 1.64
   * - output FIFO (with its two SRAMs' Liberty power)
     - 6.39
     - 0.50
   * - CORDIC and NCO
     - 1.16
     - 0.53
   * - gathered lane words
     - 1.06
     - 0.45
   * - control
     - 0.25
     - 0.26
   * - clock tree buffers
     - 2.98
     - 2.17
   * - flops behind a clock gate
     - 39.9%
     - 93.9%
   * - the top's own idle-listening power (noise run, 2,500 to 25,500 ns,
       less four lanes)
     - 34.99
     - 23.42

Each SRAM's power, its fixed estimate with what its Liberty charges:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Chip enable set
     - Release 1.4
     - Release 1.5
   * - lane ``u_autocorr.u_delay`` (256x32)
     - 57.9%
     - 7.11
     - 5.86
   * - lane ``u_autocorr.u_history`` (256x64)
     - 57.9%
     - 7.13
     - 5.88
   * - lane ``u_ring.g_bank[0]`` (256x64)
     - 10.6%
     - 7.10
     - 4.45
   * - lane ``u_ring.g_bank[1]`` (256x64)
     - 9.5%
     - 7.10
     - 4.42
   * - lane ``u_ring.g_bank[2]`` (256x64)
     - 10.1%
     - 7.10
     - 4.44
   * - top ``u_mrc_combine.u_history`` (256x64)
     - 10.5%
     - 7.12
     - 4.46
   * - top ``u_out_align_fifo.g_bank[0]`` (256x128)
     - 0.0%
     - 10.09
     - 7.13
   * - top ``u_out_align_fifo.g_bank[1]`` (256x128)
     - 0.0%
     - 10.09
     - 7.13

The SRAM Liberty charges a clocked SRAM in full on every edge of its clock,
whatever its chip enable does, so these savings are the model's. A real
SRAM draws less while it is disabled, and the saving in silicon is
smaller.

The lane bench drives the lane's read start, angle and configuration
inputs with random values that the chip holds steady. The lane's boundary
registers for them draw 0.222 mW in release 1.5 (0.225 mW in
release 1.4) and no lever touched them; the toggling that their values
cause in the units behind them is the bench's and is not separated. Lane
idle power is not measured, because the lane bench has no idle run.

Levers
------

Each lever was judged with sign-off's power check on a routed layout and
kept for the saving that the run shows. Runs 31 and 33 count every lane,
so the top's own figure is the run's less the lanes' share (run 33 had no
lane report in its build and counted the lanes at 0 mW).

.. list-table::
   :header-rows: 1

   * - Lever
     - Commit
     - Judged by
     - Saving
   * - SRAM clock gating, 5 a lane and 3 at the top
     - 7961838
     - run 30, lane sign-off and top power check
     - lane 45.85 -> 35.34 mW; the top's own 35.90 -> 27.05 mW
   * - flop gating: the lane's multipliers and power terms
     - 0fda380
     - run 32, lane power check
     - lane 35.34 -> 34.54 mW
   * - flop gating: the top's gathered lane words and combiner stages
     - 0fda380
     - run 33 against run 30, top power checks
     - the top's own 27.05 -> 25.17 mW
   * - the CORDIC on request (units by phase)
     - 84e292c
     - run 31 against run 33
     - the top's own 25.17 -> 24.31 mW
   * - the combiner's L-LTF path by phase
     - none
     - the breakdown: its flops already load only with valid samples
     - under 0.1 mW, not taken
   * - clock tree
     - none
     - the tree reports: lane skew 8.6 ps against 30 ps, slew at the
       registers 44.9 ps against 45 ps
     - the slew bound sets the buffering; nothing to take back
   * - LVT or smaller cells
     - none
     - leakage at TT, 0.70 mW of the lane's 45.85, 0.64 mW of it the SRAMs'
     - about 0.05 mW of logic leakage, not used

The runs of the levers differ from the release in layout: run 36's lane,
with its outline held, draws 34.63 mW against run 32's 34.54 mW.

Timing, IR, SLVT and cells
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (56f405e, run 29)
     - Release 1.5 (762dcad, run 37)
     - Command
   * - setup at SS, lane / top (sign-off)
     - +30.6 / +33.0 ps
     - +26.5 / +27.1 ps
     - sign-off ``slack``
   * - hold at FF, lane / top (sign-off)
     - +9.4 / +5.0 ps
     - +9.6 / +10.1 ps
     - sign-off ``slack``
   * - flat timing, SS setup / hold
     - +30.5 / +15.7 ps
     - +26.3 / +18.3 ps
     - ``make check-flat``
   * - flat timing, FF setup / hold
     - +288.4 / +3.5 ps
     - +282.3 / +9.6 ps
     - ``make check-flat``
   * - static IR drop, lane, VDD / VSS (sign-off)
     - 0.420 / 0.476%
     - 0.346 / 0.392%
     - sign-off ``ir``
   * - static IR drop, top, VDD / VSS (sign-off)
     - 1.08 / 1.01%
     - 0.688 / 0.637%
     - sign-off ``ir``
   * - static IR drop, top, own check
     - 0.962 / 1.467%
     - 0.971 / 1.473%
     - ``make top-check-ir``
   * - SLVT share, lane / top
     - 16.2 / 13.6%
     - 22.0 / 13.5%
     - ``make lane-check-targets top-check-targets``
   * - stage margin, lane / top
     - 20.4 / 6.4 ps
     - 14.1 / 14.2 ps
     - the same
   * - layer RC, lane: worst layer, paths
     - M5 1.3%, 2.39%
     - M3 1.3%, 1.63%
     - ``make lane-check-rc``
   * - layer RC, top: worst layer, paths
     - M2 -2.6%, 3.60%
     - M4 3.0%, 3.44%
     - ``make top-check-rc``
   * - placed cells, lane / top
     - 24,468 / 26,606
     - 24,423 / 28,180
     - sign-off ``placement``
   * - cell area, lane / top
     - 3,680 / 3,730 um2
     - 3,674 / 3,879 um2
     - sign-off
   * - clock gates (ICG) in the netlist, lane / top
     - 55 / 290
     - 64 / 318
     - the hand-off netlists
   * - lane outline, starting utilization
     - 108.648 x 112.320 um, 53.0%
     - 108.648 x 112.320 um, 52.9%
     - ``make lane-check-floorplan``
   * - start latency, read-out rate
     - 13 cycles, 3.0
     - 13 cycles, 3.0
     - sign-off bench figures
   * - spare clusters lane / top, farthest judged cell
     - 16 / 44, 15.7 / 17.5 um
     - 16 / 44, 15.7 / 17.5 um
     - ``make lane-check-spares top-check-spares``
   * - top repeaters outside the spare regions
     - 316
     - 415
     - ``make top-check-spares``

Mutants
-------

The three RTL commits with clock gates landed together, so release 1.5's
draws are also those of the first landing with a gate (run 36, and the
sign-off draw again in run 37's sign-off). The survivors are argued in the
testbench document (Release 1.5 power logic).

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Release 1.4
     - Release 1.5
   * - ``rxsync``, sign-off draw (bars 26 of 30, 14 of 20)
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - ``rxsync``, ``--seed 2``
     - 26 of 30, 19 of 20 (release 1.3)
     - 24 of 30, 19 of 20: below the bar over all modules
   * - ``rxsync_lane``, sign-off draw (bars 85%, 70%)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - ``rxsync_lane``, ``--seed 2``
     - not run
     - 27 of 30, 19 of 20

The top's sign-off draw keeps release 1.4's three survivors and adds one
in control logic: the autocorrelator's delay-line read moved to the cycles
without a step. The read then falls a cycle early at the same address,
and with the macro's clock gated its output holds until the capture;
release 1.4's SRAM model drove its output unknown on an edge without a
chip enable, which caught it. The argument rests on the model's held read
data. The ``--seed 2`` draw keeps release 1.3's five survivors and adds a
held-open SRAM gate (``scan_en`` inverted at its ICG), which changes no
port, and lane 2's synchronized FIFO write pointer bit 2 stuck at 0,
argued for results but not for the wait that it adds. That draw is a
review draw, not the sign-off's, and its miss cannot stand in
``signoff/pending``: a trial row showed that the command fails a pending
row under which nothing fails in its run (``nothing fails under the
pending row ...: remove the row``), and the sign-off draw passes. The
lane's ``--seed 2`` survivor 110 (read-out results in flight at a flush
kept) changes the top's ports when planted in all four lanes; the lane
bench accepts it and is locked.

Pictures
--------

runs/rxsync_final.cells.png (the top with its wiring up to M5 and no
supply nets), runs/rxsync_final.png and runs/rxsync_lane_final.png (the
routed levels with their grids), and runs/rxsync_final.spares.png and
runs/rxsync_lane_final.spares.png (the spare clusters), all from run 37.

Sign-off
--------

Run 37's ``make signoff`` from a clean checkout, in one piece (started at
226da9f and fast-forwarded to 762dcad, which adds only the top's rows of
``runs/signoff.csv``, while the lane was being signed off)::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxsync: 31 passed; not applicable: frozen, antenna, rebuilt
   signoff: both levels and every own script passed

Every project script passed, as make runs them: ``lane-check-floorplan``
(67 items), ``top-check-floorplan`` (119), ``lane-scan-shift`` (4
chains), ``top-scan-shift`` (19), ``lane-check-targets``,
``top-check-targets``, ``lane-check-rc``, ``top-check-rc``,
``check-flat``, ``top-check-ir``, ``xprop``, ``bench-probe``,
``eco-repair``, ``lane-check-spares``, ``top-check-spares`` (with the
empty list of used spares), ``lane-power-breakdown``,
``top-power-breakdown``, ``power-breakdown-bad`` (the breakdown failed on
both cut power tables, as it must) and ``idle-power`` (23.42 mW own).
``signoff run --release`` on that build, each with its own ``--out``, one
after the other::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2550 s
   PASS  faults       2 of 2 items passed, 431 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxsync: 31 passed; not applicable: frozen, antenna, rebuilt

Every figure and layout of run 37 equals run 36's: the report figures of
both levels, and ``final.def`` and ``final.gds`` of both, byte for byte.
runs/signoff/rxsync_lane.txt and runs/signoff/rxsync.txt hold every check
line of run 37's ``make signoff``. The ``faults`` check planted the flush
term held at 1 and at 0 in the base RTL, and the bench failed on each. The
equivalence check of each level rests on random cycles for some compare
points (the lane's 744 of 15,282 in the autocorrelator's power terms, the
top's 21 of 14,823 in the combiner's squares), as in release 1.4.

What failed or went unchecked
-----------------------------

- The power figures rest on the SRAM Liberty's charge per clock edge; a
  real SRAM draws less while disabled, so the savings in silicon are
  smaller.
- The lane's boundary registers (0.222 mW) and the toggling that the lane
  bench's random read start, angle and configuration cause behind them
  are the bench's, not the chip's. Lane idle power is not measured.
- The top's power check counted the lanes at 0 mW, with only a note, when
  the lane's report was missing (run 33); ``make signoff`` signs off the
  lane first, and the idle figure's script checks the lane's count.
- Run 34 missed the top's outline and its M5 layer RC; both were fixed
  (ca6306c, 6641f2d) and pass in runs 36 and 37.
- The ring banks' gates take the chip enable, which is logic behind the
  read position compares rather than a register; the gating checks pass
  at sign-off.
- The top's ``--seed 2`` mutant draw is below its bar (24 of 30); see
  Mutants. Release 1.3's weaknesses stand: 44 top clusters against the
  plan's 20 to 26, 415 top repeaters outside every spare region (316 in
  release 1.3), three argued survivors in each sign-off draw, no
  crosstalk analysis, DRC on sampled windows. Flat hold at FF is +9.6 ps
  (release 1.4: +3.5 ps).
- Release 1.4's untried flush cases (a flush from search with the first
  passing test in flight, ENABLE set in the cycle in which a flush ends, a
  core-reset flush) stay untried: the bench is locked.
- The CTS lever was judged from the tree reports only (skew 8.6 ps of 30,
  slew at the registers 44.9 of 45 ps in the lane); no tree with other
  settings was built.
