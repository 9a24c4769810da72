Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each row below is a
failing case that they showed, with the fix now in the specification and the
test or run that covers it. Rows S1 and S2 come from a second reading of the
plan and the requirements, in which nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Read-out tied to sample arrival ran at 3.44 core cycles a sample, so
       the 1,434-sample backlog at the start never drained and an
       ``out_ready`` stall of about 100 samples beyond the output FIFO
       overran the ring.
     - high
     - A free-running three-cycle frame. A sample step when every FIFO holds
       three samples, a read-out step in every frame while a backlog remains
       and the output FIFO has room.
     - bench ``workload`` (``FIGURE readout_cycles_per_sample``, goal 3.0);
       bench ``backpressure`` (drain, overrun outcome)
   * - R2
     - Each lane synchronized ``rst_sample_n`` on its own. A release near a
       ``clk_sample`` edge let lane 3 start one sample after lane 0, so every
       combined sum and output word paired samples n and n+1.
     - high
     - Each reset synchronized once in the top and sent to the lanes as
       registered synchronous resets of equal depth, one write-side flush,
       valids in the same cycle, and an overflow in any lane flushes all
       four.
     - bench: every output word checked chain by chain against the input at
       the same index, in every run; bench ``reset_all`` (random start, release in each phase) and ``reset_core``, ``reset_sample``
   * - R3
     - After a flush only the subtracted history term was zeroed. The new
       product still read the unwritten delay line, so P went unknown in a
       four-state simulation and a false plateau could follow a random
       start.
     - high
     - A fill counter zeroes both the delayed sample and the history term
       until 256 samples are written. The top's history and the ring are
       read only where written since the flush.
     - four-state simulation after reset (``make xprop``); sign-off gatesim
       from three random starts and all ones, both levels
   * - R4
     - A correlator on the first 64 samples of the long symbol peaks at
       T1 + 63, so taking the peak as T1 started 63 samples late. The 320 MHz
       L-LTF, sign-quantized, has sidelobes of 0.75 to 1.08 of the main peak
       at multiples of 16 samples.
     - high
     - Reference from a programmable offset chosen in the model for low
       sidelobes, peak expected at T1 + REF_OFFSET + XCORR_TAPS - 1, window
       centred there with a half-width of 64 by default.
     - model's sidelobe table; bench start index against the true T1 in
       every packet run; bench ``window`` (peak just inside and just
       outside the window)
   * - R5
     - Three CORDIC iterations a cycle need 1.0 to 1.2 ns at SS against about
       794 ps.
     - high
     - Two iterations a cycle in SLVT, 16 iterations in 8 cycles, the first
       output sample at phase zero; the latency plan is 23 cycles.
     - routed timing of the top at SS (+57.5 ps at sign-off, run 21, 53e4d55); bench
       ``FIGURE start_latency_cycles`` 13, goal 30, and ``make
       bench-probe``
   * - R6
     - A back-off of 128 needed a sample 1,546 samples behind the writer, more
       than the ring holds, so the stream opened with samples of T2.
     - medium
     - BACKOFF saturates at 64, leaving 54 samples of margin.
     - bench ``late`` (back-off 64, latest decision; a write above 64 reads
       64)
   * - R7
     - A flop behind a clock gate whose enable is cleared by reset never saw
       the reset edge, so ``derot_valid`` stayed high through a core reset.
     - medium
     - The ``clock_gate`` wrapper opens the gate while its domain is in
       reset, and the minimum reset lengths cover the gated flops.
     - bench ``reset_core`` (core reset in mid-stream, every output checked
       in the first cycle after release); four-state simulation (``make
       xprop``)
   * - R8
     - Five 42 um SRAMs with pins on one side do not fit along one lane edge
       in the planned columns; a fifth set behind another has its pins
       against that macro's blockage.
     - medium
     - One row of five along the lane's north edge, mirrored in pairs around
       shared 8 um pin channels, no rotation (about 99 of 110 um).
     - floorplan check in CI (macro orientation, pin sides, keep-outs); the
       lane's global route
   * - R9
     - The SRAM estimates alone give 1.65 W/mm2 over a lane; the kit's
       measurement scaled to that density gives 2.0 to 2.4% at the top,
       above its planned share.
     - medium
     - Split of 0.5% in a lane and 2.0% at the top, feed model stated, M8 and
       M9 straps sized for 3 W/mm2.
     - sign-off ``ir`` of both levels on the layouts of 53e4d55 (run 21,
       runs/signoff/),
       with the lane's supply pins cut to windows at the M8 crossings;
       the top's own IR check
   * - R10
     - The locked cell ceilings are twice the estimates, so they admit 1.5
       times that after synthesis.
     - medium
     - None to the lock, which is a ceiling. The size is held by
       ``XCORR_TAPS``, set after the first synthesis, and by the placed
       cell counts in the README.
     - first synthesis record under runs/
   * - S1
     - No signal marks where one stream ends and the next begins. If the
       output FIFO keeps its contents after a stop, the demodulator takes
       old samples as the next packet's L-LTF, and the next start misses its
       latency; if a stop flushes it, ``out_valid`` falls without a transfer.
     - high
     - ``out_first`` and ``out_last`` on the output, a start and an end word
       on the sideband, and at each new start the FIFO discards all but the
       word already offered.
     - bench ``workload`` (markers, end words), bench ``backpressure``
       (a new start with ``out_ready`` held low, after a stop and after a
       flush)
   * - S2
     - The lane's supply pins are its whole M5 straps. Taken as ideal sources
       in the lane run, and as the end of the top run, the drop along M5
       between the top's M8 feeds (about 0.4%) is counted at neither level.
     - medium
     - The M8 strap positions over the lanes are fixed in the plan, and the
       lane's IR sources are placed only at those M5 crossings.
     - sign-off ``ir`` of the lane with those sources; the lane's supply
       pins are windows at the same crossings, so the top feeds the lane
       only there (runs/power_grid.rst)

Release 1.2 change
------------------

The detection statistics of release 1.2 change the register map after the
layout was frozen, so the change was reviewed as an architecture change
before the ECO ran. Rows E1 to E5 are the failing cases worked through the
plan of the change. Rows E6 to E9 were found on trials of the ECO stage on
release 1.1's routed top, and rows E10 and E11 are faults of the release
1.1 records. The ``stats-*`` targets named below ran in release 1.2
(commit 7ff2a4f), and you rebuild them there.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A counter at 0x030 fails the release bench's ``registers`` run,
       which writes that address and expects 0.
     - high
     - The counters are at 0x034 to 0x03C, and 0x030 stays unlisted.
     - the release 1.1 bench, unpatched, on the patched RTL (CI) and on the
       ECO'd netlist (``make signoff``); patched bench ``registers``
   * - E2
     - A thirteenth bench run fails the sign-off's limit of twelve runs.
     - medium
     - The counter checks go into existing runs: ``registers``,
       ``reset_core``, ``reset_sample``, and the end of ``workload``,
       ``cfo``, ``late`` and ``noise``.
     - sign-off ``design`` and ``bench`` of ``rxsync_stats``
   * - E3
     - The release's ECO script in the top's folder reloads ``route.odb``
       and overwrites release 1.1's ``final.odb``, and its detailed
       placement can move start cells.
     - high
     - The statistics ECO has its own script and folder, reads release
       1.1's ``final.odb`` and locks every start cell before anything is
       placed.
     - sign-off ``frozen`` of ``rxsync_stats`` (``cells_moved`` = 0,
       ``placement`` kept)
   * - E4
     - A sample reset during a plateau: the flush ends the plateau, while
       the reset itself must clear no counter.
     - medium
     - A flush that ends a plateau, LTF search or fine-CFO step counts a
       miss; only a core reset clears the counters (Interface, Resets).
     - patched bench ``reset_sample``
   * - E5
     - Goals derived from the patch alone miss the repair buffers and the
       nets that the router rips up next to the new cells.
     - medium
     - Each bound has three stated parts (rxsync specification, Release
       1.2: detection statistics).
     - sign-off ``goals`` of ``rxsync_stats``; runs/eco_stats.rst compares
       the parts with the result
   * - E6
     - Synthesized for the core period with the clock's own uncertainty, a
       16-bit counter path met the period by 145 ps in synthesis and missed
       it by 192 ps on the extracted layout: 24 logic levels, and 53 ps of
       skew between the two leaves that its flops hung on.
     - high
     - The patch is synthesized with 380 ps of uncertainty, which gives
       the counters lookahead carries.
     - the ECO stage's timing on the kit's extraction; sign-off ``slack``
   * - E7
     - Stitched in location order, the new flops changed clock leaf at
       almost every scan path, and a trial repaired hold with 92 buffers.
     - medium
     - The chain takes the new flops leaf by leaf.
     - runs/eco_stats.rst (hold buffers of the ECO); sign-off ``slack``
       in ``shift`` at FF; ``make stats-scan-shift``
   * - E8
     - Stitched in front of a synchronizer's second stage, a new flop's
       scan input would load the first stage, which must feed the second
       stage alone.
     - high
     - The chain's joint skips every flop whose D comes from the flop that
       drives its SI.
     - sign-off ``crossings`` of ``rxsync_stats``
   * - E9
     - The router left a ring on a ``scan_en`` leaf that gained new loads,
       which the router's wiring check counts as a fault.
     - low
     - The stage routes a net with a wiring fault once more, after taking
       out its wires.
     - the ECO stage's router check (0 markers, 0 wiring faults) and
       sign-off ``routing``
   * - E10
     - The README named releases by tags, which the landed repository does
       not hold.
     - low
     - Releases are named by their commits alone.
     - README, runs/release_1.2.rst
   * - E11
     - The README's layout picture showed mostly the power grid, so the
       lanes, SRAMs, channels and placed logic could not be told apart.
     - low
     - The README shows the top without the supply nets and the layers
       above M5; runs/ keeps the routed picture with the grid.
     - README picture (``make stats-route``)

Release 1.3 change
------------------

Release 1.3 folds release 1.2 into the RTL and adds spare cells at both
levels, so the plan of the change was reviewed as an architecture change
before the layout ran. Rows N1 to N3 restate the findings on release 1.2's
record, README, ECO stage and pictures, read against its run 23. Rows S1
to S5 are the failing cases worked through the plan of release 1.3, and
rows F1 to F3 were found on the first runs of the spare stage.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - The extra mutant draw ``--seed 2`` left eight survivors in release
       1.1 logic with neither a test nor an argument, and a write in the
       cycle of a count (on STAT_PLATEAU and STAT_START) and a FIFO
       overflow during a plateau were never tried.
     - medium
     - The bench takes checks for them (testbench document, Mutant
       survivors).
     - sign-off ``mutants`` at the default draw and ``--seed 2``
       (runs/release_1.3.rst)
   * - N2
     - The interface left open whether a plateau test in flight at a flush
       may start a plateau after it, which the RTL does in some timings.
     - low
     - The RTL stays as it is. The interface states what it does, as the
       first candidate fix for a metal-only ECO (Interface, Detection
       statistics).
     - the interface document
   * - N3
     - The README opened with three paragraphs of release history before
       its targets.
     - low
     - A table of releases (release, commit, change, run) stands ahead of
       the history, and the table of targets gives the current release's
       figures.
     - README
   * - S1
     - Spares inserted between global placement and the scan stitch with
       dont_touch on every spare: the stitch cannot connect a spare flop's
       SE, SI or QN, the tree builder stops on a dont_touch sink, and
       shift-mode hold repair cannot buffer a spare flop's scan path. "The
       nearest ``clk_core`` leaf" names a tree that does not exist yet.
     - high
     - Spare flops take CLK on the ``clk_core`` net before the tree and
       SE, SI and QN in the stitch, and carry no dont_touch. Only the gates,
       the hold buffer, the ties and the tie nets are dont_touch.
     - ``make lane-scan-shift top-scan-shift``, the clock tree stage, and
       ``make lane-check-spares top-check-spares``
   * - S2
     - One rule of tied inputs and open outputs for every spare next to
       "the flops join a chain": a spare flop with SE tied captures D in
       shift and breaks the shift, or the check flags every flop.
     - high
     - The flops have their own rule (D tied, CLK on ``clk_core``, SE on
       ``scan_en``, SI and QN in a chain), and the check tests each rule.
     - ``make check-spares-bad`` and the spare check on both final
       layouts; the scan shift
   * - S3
     - An early sign-off judges no spare (``--early`` runs only lock, sdc,
       constrained, exceptions and taps), and the four-state simulation
       runs on the RTL.
     - medium
     - A routed trial draw of each level with spares is signed off with
       ``--only equiv,rtl,gatesim,structure,crossings,constrained``, with
       the scan shift and the CI equivalence proof beside it.
     - the trial's record (runs/release_1.3.rst)
   * - S4
     - 12 to 16 clusters at the top miss the 20 um rule along the strip of
       port registers above the lanes.
     - medium
     - The top has a row along the strip and grids over the centre's
       logic (rxsync specification, Release 1.3: an ECO-ready base).
     - the spare check's reach item at the top
   * - S5
     - A trial of sign-off's ``frozen`` check with a routing-only change
       passes by construction and tests the command, not the design.
     - low
     - Dropped. The first metal-only ECO rehearses its own script on a
       copy before its change.
     - that later job
   * - F1
     - Each tie net took its tie cell's name, and the sign-off's netlist
       reader refused the routed lane (a cell and a wire of one name).
     - high
     - Tie nets end in ``_high`` and ``_low``.
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` of the trial draw
   * - F2
     - The plan's strip and centre grid (20 to 26 clusters) leave the
       output path's registers in the channel between lanes 1 and 2, the
       port registers under the lanes, and the logic beside the SRAMs up
       to 120 um from a cluster.
     - medium
     - The top's regions follow its placed logic: 44 clusters.
     - the spare check's reach item at the top
   * - F3
     - The project's floorplan and scan check followed a chain through at
       most 64 nets of buffers, and lost chain 1 of the lane where a flop
       drives its next link from deep in a repair tree.
     - low
     - The search reaches through 4,096 nets.
     - ``make lane-check-floorplan`` (CI)

Release 1.4 change
------------------

Release 1.4 fixes the control's plateau test after a flush in metal
alone, on release 1.3's routed top, so the plan of the change was reviewed
before the ECO ran. Rows M1 to M4 are findings on release 1.3's README,
record, spare pictures, spare stage and check, and sign-off excerpts, read
against its run 25. Rows V1 to V4 are the failing cases worked through the
plan of release 1.4. Rows G1 and G2 were found on the rehearsals of the ECO
stage. The configuration ``rxsync_flush`` and the ``flush-*`` targets named
below ran in release 1.4 (commit 56f405e). They left main when release 1.5
took the fix into the RTL, and you rebuild them from that commit.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Release 1.3's bench pins today's outcome of a flush with a plateau
       test in flight, which release 1.4 removes.
     - medium
     - The bench patch turns that check to the fixed outcome; the base
       bench keeps it, so both releases stay tested.
     - sign-off ``bench`` of ``rxsync`` and ``rxsync_flush``, both in
       release 1.4's CI (56f405e)
   * - M2
     - The spare check requires every cluster to be complete, which a used
       cluster is not.
     - high
     - The check reads the list of used spares, judges them as connected
       logic, and counts a cluster complete while it holds an unused cell
       of every kind.
     - ``make flush-spares flush-spares-bad`` in release 1.4 (56f405e)
   * - M3
     - Flat hold at FF is +3.5 ps across a lane edge, and the ECO must not
       lower it.
     - medium
     - The change stays inside the control, away from the lane edges; the
       record states the figure before and after.
     - ``make flush-check-flat`` in release 1.4 (56f405e)
   * - M4
     - 316 repeaters of the top lie outside every spare region, 20 of
       them beyond 20 um of a cluster.
     - low
     - Stands as stated in the README; the integration notes say that a
       change on such a wire has no spare within reach.
     - the spare check's unjudged item
   * - V1
     - A point whose slack only exceeds the 45 ps wire detour fails: one
       x1 gate at a fanout of four costs about 45 ps more, and the new path
       from the ``ctrl_flush`` register was not judged.
     - high
     - The point is chosen where the slack covers the detour plus each
       spare gate at its routed load, on the gated path and the
       ``ctrl_flush`` path, and sign-off timing on the rehearsed copy
       confirms it.
     - the rehearsal's timing and the release run's ``slack``
   * - V2
     - Freezing M5 and above fails a correct change: the metric nets and
       ``ctrl_flush``'s wire to the lanes run on M5 and above, and the
       router rewrites each touched net's whole wire.
     - high
     - Nets local to the control are tapped, and the frozen layers come
       from the rehearsal.
     - the ``frozen`` check's layer items and the record's list of
       changed layers
   * - V3
     - The bench cannot assert on ``ctrl_flush`` and the control's state,
       which are not ports, and STATE over APB is slower than a flush.
     - medium
     - The property is an assertion in the patched control; the bench
       checks the fix at the ports.
     - the patched bench and the assertion in its RTL runs
   * - V4
     - A used cluster is no longer complete, so cells near it lie 23 to
       34 um from a complete cluster and the spare check fails on a
       correct change.
     - high
     - Gates come only from kinds that a cluster holds twice, and
       completeness is by kind.
     - ``make flush-spares`` on the ECO'd top, and
       ``make flush-spares-bad``, in release 1.4 (56f405e)
   * - G1
     - The tapped net ``_06475_`` ran on M5 and M6 in release 1.3, so
       removing its wire changes those layers whatever the new route is.
     - low
     - The touched nets are routed on M2 to M6 and M7 and above are
       frozen. A rehearsal on the OR3's ``metric_valid`` input kept every
       touched wire on M1 to M4, but rewires a register of the combiner,
       which the plan keeps out of the change.
     - the record of the rehearsals (runs/release_1.4.rst)
   * - G2
     - A change that uses a cluster's only hold buffer leaves the cluster
       incomplete, and the reach item then fails around it (237 cells up
       to 25.6 um from a complete cluster, on a trial copy).
     - low
     - Release 1.4 needs no hold buffer (hold at FF gains 16.8 ps on the
       gated path). A later change that needs one reports the reach of
       hold buffers alone.
     - the spare check's hold-reach item

Release 1.5 change
------------------

Release 1.5 lowers the power of both levels by 15% at the same clock, with
release 1.4's function and its locked benches. The change adds clock gates
in the RTL and changes the clock tree stage, so its plan was reviewed as
an architecture change. Rows K1 to K3 are findings on release 1.4's
record, README, ECO stage, change list, bench patch, picture and sign-off
excerpts, read against its run 29. Rows W1 to W5 are the failing cases
worked through the plan of release 1.5, each fixed in the plan before it
was filed (rxsync specification, Release 1.5: power recovery at 1.1 GHz).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - The change rewrote M1 to M6 and V1 to V5, because the tapped net
       ``_06475_`` ran on M5 and M6. The rehearsal on the OR3's
       ``metric_valid`` input would have changed M1 to M4 and V1 to V3
       only. A metal-only change costs a mask for each layer that it
       rewrites, and the points were ranked by slack alone.
     - low
     - The flow guide ranks candidate points by the layers that the change
       rewrites as well as by slack, prefers nets on the lowest layers, and
       takes a register's input only where the plan of the change lets that
       unit's registers be rewired.
     - rxsync layout flow, Metal-only ECO (ranking of candidate points)
   * - K2
     - Release 1.4's record says that the in-flight flush trials were placed
       by sweeping against release 1.3's RTL with a probe outside the
       repository, so their placement cannot be rebuilt from committed
       files, and the bench is now locked. A flush from search with the
       first passing test in flight, ENABLE set in the cycle in which a
       flush ends, and a flush by a core reset were never tried.
     - medium
     - The bench stays as it is. The testbench document states how the
       bench places each trial's cycle and by how much it reaches the
       fault, and lists the untried cases as weaknesses.
     - testbench document, Release 1.4 bench, and sign-off ``faults`` of
       ``rxsync`` (flush term held at 1 and at 0) at the release
   * - K3
     - Release 1.3's weaknesses stand: flat hold at FF +3.5 ps across a
       lane edge, 316 repeaters of the top outside every spare region, 44
       clusters at the top against the plan's 20 to 26, no crosstalk
       analysis, DRC on sampled windows, and three mutant survivors argued
       rather than tested.
     - low
     - None in release 1.5, which changes power only. Each stays listed,
       with release 1.5's figure where its layouts give one.
     - the README's open items and release 1.5's record
       (runs/release_1.5.rst)
   * - W1
     - Lane units stopped by phase from the top. The lane's ``power_mw``
       and the four lane shares of the block's figure come from the lane
       bench's workload run, which keeps the cross-correlator, ring and
       derotator busy throughout, so a stop saves nothing in either judged
       figure. The locked lane bench does not drive a new ``ctrl_*`` pin:
       held at "stop" every lane run fails its ``corr_x`` and ``derot``
       checks, and held at "run" the pin saves nothing and its logic is
       neither covered nor testable.
     - high
     - No lane unit is stopped by phase, and no lane pin is added. Stops by
       phase apply to the top's own units only. Savings at the lane's
       boundary registers, which the lane bench drives with random values
       that the chip holds steady, are stated apart as the bench's.
     - the lane's sign-off ``power`` with its breakdown by unit and its
       boundary-register lines (``make lane-power-breakdown``)
   * - W2
     - Chip enables asserted only on an access, as the SRAM lever. Every
       chip enable already marks each access, and the SRAM Liberty charges
       1.345 pJ on every clock edge whatever the enable, about 3.1 mW a
       macro at 1.1 GHz and some 70 of the 121 mW that can move. The lane
       would have had to cut 4.65 mW from about 10.4 mW of logic.
     - high
     - Each SRAM wrapper clocks its macro through the ``clock_gate``
       wrapper, open only in the cycles of an access, and the chip enables
       stay as they are. The record states that a real SRAM draws less
       when disabled, so the saving in silicon is smaller than the figure.
       With this lever the goals were raised from 10% to 15% before they
       were locked.
     - each SRAM's power and ``ce_in`` duty before and after (``make
       lane-power-breakdown``, ``make top-power-breakdown``), and the
       wrappers' assertions in the bench runs
   * - W3
     - Idle-listening power from the noise run without a window. The run
       plays 8,000 noise samples and then a low-SNR case twice, one of
       which is detected and streamed, so about two thirds of it is packet
       work. At the top the lanes count at their fixed workload figure, so
       a unit left running in search cannot raise it.
     - medium
     - The top's own idle power comes from the noise run with a window
       over the noise samples alone (2,500 to 25,500 ns), in a
       configuration of its own, less the four lanes' fixed share. It is
       recorded before and after with no bound and must not rise. Lane
       idle power is not measured, because the lane bench has no idle run.
     - ``make idle-power`` on release 1.4 (34.99 mW of the top's own) and
       on release 1.5, in the record
   * - W4
     - RTL assertions of the power intent as the means to kill mutants
       that hold a gate open. Sign-off builds mutants from the RTL without
       assertions, so such a mutant changes no port and survives unless
       the equivalence proof settles it. The top's draw has one mutant to
       spare (27 of 30 against 26), and the bench is locked.
     - medium
     - Each new enable is the valid, step or chip-enable signal that its
       consumer already uses, or a register copy of it, so that a
       held-open gate is a plain extra clock that the proof settles. The
       assertions are checks of the bench runs only. A survivor that no
       port can show is argued, and a bar that falls is listed with its
       figure.
     - sign-off ``mutants`` with the default draw and ``--seed 2``, on the
       first RTL with a new gate and at the release (testbench document,
       Release 1.5 power logic)
   * - W5
     - The cross-correlator stopped as a unit while firmware loads REF with
       ENABLE clear. The REF words are registers inside the correlator, so
       a stop on its clock loses the write in all four lanes while APB
       read-back returns the register file's own copy, and every packet
       then correlates against the reset taps.
     - high
     - Configuration registers take writes in every phase, and a stop
       covers data-path registers only. No lane unit is stopped in release
       1.5 (W1), and the rule holds for the top's units.
     - the locked bench's ``registers`` run (REF load) and every packet
       run, each of which loads REF with ENABLE clear before it plays

Release 1.6 change
------------------

Release 1.6 closes the block of release 1.5 at 1.25 GHz (rxsync
specification, Release 1.6: a 1.25 GHz speed grade). Rows R1 to R5 are
findings on release 1.5's record, README, power reports, sign-off excerpts
and pictures, read against its run 37. Rows X1 to X5 are the failing cases
worked through the plan of release 1.6, each fixed in the plan before it
was filed. Rows B1 to B4 were found while release 1.6 was built.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The top's power check counted every lane at 0 mW, with only a note,
       when the lane's sign-off report was missing (run 33), and the top's
       breakdown script then failed only on an unrelated sum. A lane run
       without LVS is not taken either, so a lane measured with the power
       check alone also counts at 0 mW.
     - medium
     - The top's breakdown fails when the top's run counts a lane at 0 mW,
       names no figure of the lane's own run, misses a lane instance or
       takes another figure than the lane's report gives. ``make
       top-power-breakdown-bad`` shows it fail on a copy of a top run with
       the lanes taken out as the command writes it. The README keeps the
       command's behaviour listed.
     - ``make top-power-breakdown`` and ``make top-power-breakdown-bad``
       in ``make signoff``
   * - R2
     - The ring banks' clock gates took the chip enable, logic behind the
       read-position compares (11 cells after the lane's input flops,
       +93 ps at the gate after the tree at 0.800 ns in run 38). At a
       faster clock that path loses the gate's early clock first.
     - high
     - Each bank's gate opens from ``bank_open``, a register set one cycle
       ahead in every cycle that may read the ring and in the bank's own
       write cycles (bd0b9a8). The chip enable still selects the access.
     - the gate report (``make lane-path-classes``: +290 to +339 ps,
       straight from a register, run 39) and the SRAM wrapper's assertion
       in every bench run
   * - R3
     - The sign-off draw's control survivor 96 (the delay-line read one
       cycle early) was argued on the project's SRAM model holding its
       read data while its clock is gated. The kit's own behavioural model
       of the macro also holds its output without a clock edge and drives
       it unknown on an edge without a chip enable.
     - medium
     - The testbench document cites the kit's model by its title and
       section and says what the argument rests on. The real macro was not
       checked.
     - testbench document, Release 1.5 power logic
   * - R4
     - The top bench's ``--seed 2`` draw catches 24 of 30, below the bar of
       26.
     - medium
     - It stays listed. At 0.800 ns the top's sign-off draw catches 27 of
       30 (release 1.6.1); its ``--seed 2`` draw was not run to the end.
     - testbench document, Mutants of release 1.6
   * - R5
     - 415 top repeaters stand outside every spare region (316 in release
       1.3), and a faster clock adds buffers.
     - low
     - Counted again at release 1.6: 523 such repeaters, 18 of them
       farther than the reach of 17.7 um from a complete cluster, the
       farthest 85.8 um (run 40). Every judged logic cell lies within the
       reach (farthest 17.6 um).
     - ``make top-check-spares`` on release 1.6's layout
   * - X1
     - The plan sends the CORDIC, a depth-limited class, to the RTL and
       lets latencies change, but the interface and the locked bench put
       the start word exactly 12 cycles after the fine-CFO sum: one added
       stage fails every stream.
     - serious
     - The fine-sum-to-start-word path stays 12 cycles. The CORDIC closes
       within its eight stages by sizing and Vt (+32.2 ps routed, run 39),
       and no stage was added anywhere.
     - the locked bench's start-word check in every run and ``make
       bench-probe`` (start latency 13, offset checked on every stream)
   * - X2
     - One stage inside ``lane_conj_multiply`` moves the autocorrelator's
       sum past the one-frame life of ``history_term``; two collide the
       history SRAM's read and write.
     - high
     - A stage upstream of a one-frame register delays it and its uses
       too, and SRAM reads and writes stay off a multiple of three cycles.
       Release 1.6 adds no stage in the lane, and the cross-correlator's
       sum stays one stage for the same reason (specification, Path
       classes and fixes).
     - the locked lane bench's exact P and R checks
   * - X3
     - The spare reach of 20 um came from a 45 ps detour at 0.909 ns, which
       is 5.7% of 0.800 ns.
     - medium
     - The reach is derived again at 40 ps, 17.7 um, and set in both
       levels' settings.
     - ``make lane-check-spares top-check-spares`` on release 1.6's
       layouts (farthest judged cells 15.7 and 17.6 um, run 40)
   * - X4
     - The top's idle power must not rise from 23.42 mW, but its clock
       part alone rises with the clock.
     - medium
     - The figure is compared at one clock: release 1.6's top with the
       core at 0.909 ns against 23.42 mW, and its 0.800 ns figure is
       recorded beside it.
     - ``make idle-power-1g1`` and ``make idle-power``
   * - X5
     - The plan counted the block's power margin twice: with every lane at
       its ceiling of 39.0 mW, the top's own power may be 30.4 mW at most.
     - medium
     - The top's own share is planned at 30.4 mW at most.
     - the block's ``power_mw`` goal and ``own_logic_power_mw`` in the
       record
   * - B1
     - The locked top bench's ``registers`` run fails at 0.800 ns on every
       RTL, release 1.5's included: its write-meets-count trials count
       core cycles from the ``pclk`` edge that starts a write, 12.5 core
       periods before the edge at which the design samples the access, so
       the write lands 12 or 13 cycles later with the ``pclk`` phase, and
       no trial meets the count (count first at -25 cycles, write first
       at -24).
     - high
     - None in the design, which takes the access at the first ``pclk``
       edge that shows it. Once the top bench left the lock, its trials
       count their cycles from the ``pclk`` edge that samples the write,
       with every trial and check kept, and the run passes at 0.800 ns
       (release 1.6.1).
     - sign-off ``bench``, ``gatesim`` and ``mutants`` of ``rxsync``, and
       ``make bench-probe`` (testbench document, Writes that meet a count)
   * - B2
     - Opening a ring bank in every cycle that may read clocks each bank
       in about 35% of the cycles on the workload run, against 9% in
       release 1.5, which costs 2.55 mW a lane.
     - low
     - Accepted: the lane draws 37.68 mW against its goal of 39.0 mW (run
       40). Opening only the bank of the read position, which a register
       holds one cycle ahead, would save most of it, at one more gate on
       the lane's ``ctrl_*`` inputs.
     - ``make lane-power-breakdown`` (SRAM activity)
   * - B3
     - Timing-driven placement put the top's capture registers up to
       269.1 um from their lane's pins (lane 3) and the demodulator's
       port registers up to 148.2 um from their pins, at the north end of
       the centre channel (run 41), although the plan puts them at the
       lane's edge and at the pins.
     - medium
     - The global placement stage holds them in regions over their pins
       (``flow/boundary_regions.tcl``), each run of 24 pins with its own
       box, and every such register lies within 20 um of its pin. Under
       the tree's skew bound of 30 ps that raised the top's idle power
       above its bound in four forms (runs 42 to 45); the top's bound is
       45 ps since run 46 (rxsync specification, Boundary registers and
       idle power).
     - ``make -f checks.mk top-check-floorplan`` (item ``boundary
       registers``), ``top-check-floorplan-bad``, which moves a capture
       register of lane 3 and the ``out_valid`` register away, and ``make
       idle-power-1g1``
   * - B4
     - The specification said that each clock gate's enable is a register
       or a register ORed with the reset, with two exceptions. The gate
       report counts 19 of 64 such gates in the lane and 58 of 318 at the
       top; the others take logic up to 18 cells deep.
     - low
     - The specification now gives the report's counts (Clock gate
       enables). Every enable meets the gate's setup with over 100 ps to
       spare after routing (run 47), and the enables are left as they
       are.
     - ``make -f checks.mk lane-path-classes top-path-classes
       CLASS_STAGE=final`` (gate report)
