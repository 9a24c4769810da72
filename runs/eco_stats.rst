Statistics ECO (release 1.2)
============================

Release 1.2 adds the three statistics counters (rxsync interface, Detection
statistics) to release 1.1 by a functional ECO on the top's routed
database. The patch is ``sync_stats`` and its join to the frozen netlist,
synthesized alone: 345 cells, 51 of them flops. The ECO stage
(``flow/stats_eco.tcl``) reads release 1.1's ``final.odb`` as make rebuilds
it, locks every start cell, places the patch in free and fill sites around
the ``sync_regs`` registers that it reads, hangs the new scan flops on
nearby ``clk_core``, core reset and ``scan_en`` leaves, stitches them into
chain 1, routes the changed nets and repairs with new cells only.

Run 23 is ``make signoff`` from a clean checkout of 7ff2a4f, which rebuilt
release 1.1, applied the ECO and signed off ``rxsync_lane``, ``rxsync`` and
``rxsync_stats``. The figures below are those of run 23 unless a row says
otherwise.

Run 23 took 85 minutes on four threads a stage and ``-j 8`` for the top's
sign-offs, and printed::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxsync_stats: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PARTIAL rxsync_stats (not signed off): 3 passed; not run: lock, coverage, mutants, ...
   signoff: both levels, the statistics ECO and every own script passed

The partial run is the unpatched bench of release 1.1 on the ECO'd design
(``-D bench=release --only design,bench,gatesim``): all twelve runs pass on
the patched RTL, and from three random starts and all ones on the
resynthesized and the ECO'd final netlist. CI runs the same bench on the
patched RTL. Release 1.1's lane and top came out byte for byte as on the
main build, with the figures of run 21 (lane setup +24.0 ps, hold +8.8 ps;
top setup +57.5 ps, hold +10.1 ps), and the ECO'd top's DEF and GDS equal
those of the main build on which runs/signoff.csv was recorded.

.. list-table::
   :header-rows: 1

   * - Project script on the ECO'd top
     - Result
   * - ``stats-check-floorplan``
     - pass, 119 items
   * - ``stats-scan-shift``
     - pass, 19 chains, chain 1 with 2,272 flops
   * - ``stats-check-flat``
     - pass: SS setup +13.7 ps, hold +15.3 ps; FF setup +268.8 ps, hold
       +4.8 ps
   * - ``stats-check-ir``
     - pass: VDD 0.963%, VSS 1.467%
   * - ``stats-check-rc``
     - pass: worst layer M5 capacitance -7.2%, 200 paths within 3.70%
   * - ``stats-xprop``
     - pass
   * - ``stats-bench-probe``
     - pass, every run of the patched bench
   * - hand-off views (``make stats-handoff``)
     - pass: every view checked against the final run, and the final
       netlist proved equal to the patched RTL

The project's scripts on release 1.1's top passed as in runs/release_1.1.rst.

ECO report
----------

From ``build/rxsync_stats/stats_eco.rpt``::

    rxsync statistics ECO: setup 56.6 ps to 13.7 ps, hold 10.1 ps to 10.1 ps, 1 repair round(s), on the kit's extraction
    patch cells 345, scan flops 51, chain 1 length 2272
    added 357, resized 0, removed 0, moved 0, nets rerouted 530
    fill: 390 cells of release 1.1 cleared, 56 placed again under a name of release 1.1 with another cell or place

The 357 added cells are the 345 of the patch and 12 hold buffers (11
HB1xp67, 1 HB2xp67) on the new flops' scan inputs in ``shift`` at FF. Setup
repair resized new cells only. No start cell was resized, moved or removed.
The stage cleared fill within 10 um of the patch's centre and placed fill
again in the sites left free.

The changed nets are the 345 nets of the patch and 75 existing nets that
gained or lost a pin: 33 register outputs that the patch reads, the 16 old
D nets of ``core_rdata[15:0]``, 9 ``clk_core`` leaves (51 clock pins, six at
most a leaf), 3 core reset nets (14 pins), 13 ``scan_en`` leaves (51 pins,
five at most a leaf) and the chain's joint. With the 12 repair nets that is
432. The router rerouted 98 more next to the new cells (530 by the stage's
count, 534 by sign-off's). One ``scan_en`` leaf came back from the first
route with a ring, which the router's wiring check faults; the stage routed
it once more.

Frozen items and goals
----------------------

From sign-off of ``rxsync_stats`` (runs/signoff/rxsync_stats.txt):

.. list-table::
   :header-rows: 1

   * - Item or figure
     - Bound
     - Result
   * - ports, pins, pin_order, outline, placement
     - unchanged from release 1.1's routed top
     - 0 changes each
   * - cells_moved, cells_removed, cells_resized
     - 0 (placement)
     - 0, 0, 0
   * - cells_added
     - 367: 345 patch cells + 22 repair buffers (twice 0.22 a scan flop)
     - 357: 345 + 12 hold buffers
   * - nets_rerouted
     - 568: 420 changed nets + 22 repair nets + 126 ripped up (30%)
     - 534: 420 + 12 + 102

The allowance for ripped-up nets was set from the trial of the stage
(98 rerouted beside 432 changed). The hold buffers came to 0.24 a new scan
flop, against 0.22 at the top's clock tree stage.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 21, 53e4d55)
     - Release 1.2 (run 23, 7ff2a4f)
     - Command
   * - setup at SS, top (sign-off)
     - +57.5 ps
     - +13.9 ps
     - ``signoff run signoff/rxsync.toml``, ``signoff run signoff/rxsync_stats.toml``
   * - hold at FF, top (sign-off)
     - +10.1 ps
     - +10.1 ps
     - same
   * - flat timing SS / FF (setup / hold)
     - +24.1 / +15.3, +269.1 / +4.6 ps
     - +13.7 / +15.3, +268.8 / +4.8 ps
     - ``make check-flat``, ``make stats-check-flat``
   * - static IR drop, top (sign-off)
     - VDD 1.08%, VSS 1.00%
     - VDD 1.08%, VSS 1.00%
     - sign-off ``ir``
   * - static IR drop, top (own check)
     - VDD 0.96%, VSS 1.47%
     - VDD 0.96%, VSS 1.47%
     - ``make top-check-ir``, ``make stats-check-ir``
   * - cells of the top
     - 24,727
     - 25,084 (block 122,676)
     - stage figures
   * - chain 1
     - 2,221 flops
     - 2,272 flops, shifts 200 bits
     - ``make top-scan-shift``, ``make stats-scan-shift``

The setup slack fell from 56.6 to 13.7 ps in the flow's timing, and to
13.9 ps in sign-off, because the worst path is now a counter of the patch.
Sign-off reads::

    slack setup/func/SS pass 0.013859 ns (at least 0), u_sync_regs.u_sync_stats.miss_count[0]$_SDFFE_PP0P_/QN to u_sync_regs.u_sync_stats.miss_count[14]$_SDFFE_PP0P_/D

The paths of release 1.1 near the patch were not compared one by one.

Trials
------

The stage ran four times on release 1.1's routed top before the final run
(run 22, scripts between 2858e2d and 74eca02, uncommitted at the time).

#. The patch, synthesized with the clock's own 30 ps of uncertainty, met
   the period by 145 ps in synthesis, but a counter path missed by 192 ps
   on the extracted layout: 24 levels of NAND and inverter in its carry
   chain, and 53 ps of skew between the leaves of its two flops::

       393.6  clock network delay (propagated)
      1417.1  data arrival time
       340.4  clock network delay (propagated), capture
      -192.5  slack (VIOLATED)

   Repair brought it to +6.2 ps by resizing. The patch is now synthesized
   with 380 ps of uncertainty, which gives lookahead carries: the first
   route then missed by 2.5 ps, and one repair round met 13.7 ps.
#. Stitched in location order, the new flops changed leaf at most scan
   paths and repair added 92 hold buffers. Stitched leaf by leaf, 12.
#. The ring on a ``scan_en`` leaf stopped one trial at the router check.
#. The floorplan check counted the fill of the routed top as taps and read
   the placement density as 100%. Fill now does not count (290b4f5).

Not checked, or open
--------------------

- The extra mutant draw ``--seed 2`` gives 24 of 30 and 18 of 20 on the
  patched design, below the bar of 26 over all modules. The counters' and
  register file's mutants in it are caught; the eight survivors lie in
  release 1.1 logic and have no test or argument yet (testbench document,
  Statistics counters). Sign-off's own draw gives 27 of 30 and 20 of 20.
- The interface does not say whether a plateau test still in flight at a
  flush may start a plateau after it. The RTL does so in some timings, so
  the bench stops the samples before every flush whose counts it checks.
- The ``noise`` case has no plateau at all, so its counters read 0; the
  misses come from ``lowsnr`` at the reset THRESH and from the short
  plateaus of ``xcorr``.
- The write in the cycle of a count is tried on STAT_MISS alone, and a FIFO
  overflow during a plateau is not tried (a sample reset stands in).
- The ECO'd database keeps every start cell at the placement status
  ``FIXED`` that the stage gave it.
