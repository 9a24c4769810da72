Release 1.4
===========

Release 1.4 is commit 56f405e, the commit of run 29, whose ``make
signoff`` from a clean checkout signed off all three configurations in one
piece. Its design, flow, bench and sign-off files are those of dcbe952;
the commits after dcbe952 add records only. It fixes the control's plateau test
after a flush in metal and vias alone, on release 1.3's routed top, with
two spare gates (rxsync specification, Release 1.4: a metal-only fix on
release 1.3). Neither lane is touched, and the same commit rebuilds
release 1.3.

How it was run
--------------

1. Run 26: ``make flush-rehearsal`` on the main build of b51f555, which
   holds release 1.3's layouts. The ECO stage ran on a copy of the routed
   top, and sign-off timed the result with ``--only
   corners,parasitics,slack`` and its own ``--out``. Two more rehearsals
   ran by hand on other copies: one with the design's routing layers for
   the touched nets, and one that rewired the OR3's ``metric_valid`` input
   instead of its output.
2. Run 27: the ECO stage in the main build (``make flush flush-handoff``),
   every project check of the top on the ECO'd top, and the whole sign-off
   of ``rxsync_flush``.
3. Run 28: a clean clone beside the locked limits, with ``build/`` an
   empty folder, ran ``make signoff`` (88 minutes). The clone was taken at
   b31bf8b and fast-forwarded to 91125f1, which adds only the rows of
   ``rxsync_flush`` to ``runs/signoff.csv``, while release 1.3's top was
   being signed off. ``make signoff`` built both levels of release 1.3 to
   GDS with their hand-off views and checks, the ECO with its views and
   checks, and signed off ``rxsync_lane`` and ``rxsync``: both PASS. Every
   project script passed on the base and on the ECO'd top. The sign-off of
   ``rxsync_flush`` failed: every check that runs the bench stopped on
   ``there is no file build/eco/src/tb/rxsync_tb.sv``, because the
   ``flush`` target built the patched RTL but not the patched bench, which
   the main build of run 27 had from ``make eco-source``.
4. The target was fixed in dcbe952, which changes only that prerequisite,
   and the clone was fast-forwarded to it. ``make flush`` then changed no
   stage key and only copied the patched bench. ``signoff run
   signoff/rxsync_flush.toml --release``, a whole sign-off with the release
   bars, and ``signoff run signoff/rxsync_lane.toml --release`` ran on
   that build, one after the other, and both passed.
5. Run 29: a new clone of 56f405e beside the locked limits, with
   ``build/`` an empty folder, ran ``make signoff`` in one piece (112
   minutes): SIGNOFF PASS for ``rxsync_lane`` (29 checks), ``rxsync``
   (release 1.3's top, 30 checks) and ``rxsync_flush`` (release 1.4's top,
   32 checks), and every project script passed on the base and on the
   ECO'd top. ``signoff run signoff/rxsync_lane.toml --release`` and then
   ``signoff run signoff/rxsync_flush.toml --release`` ran on that build,
   one after the other. Every check line and figure of run 29's sign-offs
   equals run 28's, and the DEF, GDS and netlists of both levels and of
   the ECO'd top are byte for byte run 28's; only the order in which the
   parallel checks ended, and the dates in the SPEF headers, differ.

The rehearsal
-------------

The stage's report (``eco.rpt``) of run 26 lists what the router did. It
rewired the two spares and the OR3, removed the wires of the six touched
nets and routed them again on M2 to M6, with pin access on M1. It moved
no other net, placed or changed no cell, and left no router marker,
wiring fault or antenna fault. No DRT-1231 came up, so no net was freed.
The stage handles one by removing the wire of the named net too and
routing again, three times at most.

.. list-table::
   :header-rows: 1

   * - Net
     - What the change does to it
     - Layers in release 1.3
     - Layers after the change
   * - ``_06475_``
     - the test net, now driven by the spare inverter
     - M1 to M6, V1 to V5
     - M1 to M5, V1 to V4
   * - ``_05994_``
     - ``ctrl_flush`` at the flush register, one load more (the NOR2)
     - M1 to M3, V1, V2
     - M1 to M5, V1 to V4
   * - ``plateau_test_n``
     - new, the OR3's output to the NOR2
     - none
     - M1 to M4, V1 to V3
   * - ``plateau_test_kept``
     - new, the NOR2's output to the inverter
     - none
     - M1 to M3, V1, V2
   * - ``spare_below_r1_c0_high``
     - tie net, two loads fewer
     - M1 to M3, V1, V2
     - M1 to M3, V1, V2
   * - ``spare_below_r1_c0_low``
     - tie net, one load fewer
     - M1 to M3, V1, V2
     - M1 to M3, V1, V2

So the change alters M1 to M6 and V1 to V5, and leaves M7, M8, M9, V6 to
V9 and the pad layer as they were. M5 and M6 change because
``_06475_``'s old wire ran there. These layers became the ``frozen``
table of ``rxsync_flush``, with the goal of at most 16 rerouted nets.

Sign-off timing of the rehearsed copy::

   PASS  parasitics   3 of 3 items passed, 73 s
   PASS  slack        45 of 45 items passed, 73 s
   PASS  corners      11 of 11 items passed, 73 s
   figures: period_ns=0.909 setup_slack_ns=0.033042 hold_slack_ns=0.005044

The top's worst setup (+33.0 ps) and hold (+5.0 ps) are release 1.3's.
The worst paths through the spares, from the stage's report:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3
     - Release 1.4
   * - through the OR3's output (NOR2 A), setup at SS
     - +215.1 ps
     - +155.7 ps
   * - through the OR3's output (NOR2 A), hold at FF
     - +55.0 ps
     - +71.8 ps
   * - from the flush register (NOR2 B), setup at SS
     - +429.2 ps to the state
     - +298.0 ps
   * - from the flush register (NOR2 B), hold at FF
     - +111.6 ps to the state
     - +101.4 ps

On the worst path (``state[2]`` to ``state[0]``) the NOR2x1 takes 17.0 ps
at 0.9 fF and the INVx1 58.9 ps at 8.7 fF with six loads, and the OR3
gains 28.1 ps by losing its wire. The path pays 59.4 ps in all, against
the 45 ps detour and the two gates that the plan allowed for, and the
``ctrl_flush`` path keeps +298.0 ps.

The first rehearsal routed the touched nets on the design's layers (M2
to M7). The same nets then reached M6 (``_05994_`` on M1 to M6), with the
same slack within 15 ps. The rehearsal on the OR3's ``metric_valid``
input (the NOR2 between ``_02693_`` and the OR3, on M2 to M4) kept every
touched wire on M1 to M4 and V1 to V3 and the worst path through the
spares at +289.2 ps, but rewires a register of the combiner, which the
plan keeps out of the change (design review, G1).

Sign-off
--------

Run 29's ``make signoff`` from a clean checkout of 56f405e, in one
piece::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxsync_flush: 32 passed; not applicable: antenna, rebuilt
   signoff: both levels, the flush ECO and every own script passed

Every project script of that run passed on the base and on the ECO'd top,
as make runs them: ``lane-check-floorplan`` (67 items),
``top-check-floorplan`` (119), ``lane-scan-shift`` (4 chains),
``top-scan-shift`` (19), ``lane-check-targets``, ``top-check-targets``,
``lane-check-rc``, ``top-check-rc``, ``check-flat``, ``top-check-ir``,
``xprop``, ``bench-probe``, ``eco-repair``, ``lane-check-spares``,
``top-check-spares``, and on the ECO'd top ``flush-check-floorplan``,
``flush-scan-shift``, ``flush-check-targets``, ``flush-check-flat``,
``flush-check-ir``, ``flush-check-rc``, ``flush-xprop``,
``flush-bench-probe``, ``flush-spares`` (the spare check with the used
list) and ``flush-spares-bad`` (that check's failure on a list with a used
spare left off). ``--release`` on that build, one configuration after the
other::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       15 of 15 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 2788 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 419 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxsync_flush: 32 passed; not applicable: antenna, rebuilt

Run 28's ``make signoff``, on the same design files but for the make
prerequisite that dcbe952 added::

   SIGNOFF PASS rxsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL rxsync_flush (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, faults, record; not applicable: antenna, rebuilt
           error run: the design's bench: there is no file build/eco/src/tb/rxsync_tb.sv
   signoff: failed: rxsync_flush

runs/signoff/rxsync_lane.txt and runs/signoff/rxsync.txt hold every check
line of run 29's ``make signoff``, and runs/signoff/rxsync_flush.txt every
check line of run 29's ``--release`` on ``rxsync_flush``. The ``faults`` check
planted the new term held at 1 (release 1.3's behaviour) and at 0, and
the bench failed on each. Run 27, the whole sign-off of the same layout in
the main build, passed every check but ``record``, which found no row for
``rxsync_flush`` in ``runs/signoff.csv``. The rows were written by
``--record`` on run 27's layout and committed in 91125f1 before the
release run read them.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.4
   * - cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - 16 at most
     - 6
   * - layers changed
     - M7, M8, M9, V6 to V9 and the pad layer frozen
     - M1 to M6 and V1 to V5 (the stage's report); the frozen layers
       unchanged (sign-off ``frozen``, 15 of 15 items)

Before and after
----------------

Release 1.3's figures are run 25's (``make signoff`` from a clean checkout
of daf2905). Release 1.4's are run 29's (``make signoff`` from a clean
checkout of 56f405e), each equal to run 28's, and each project figure
comes from the make target named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (daf2905, run 25)
     - Release 1.4 (56f405e, run 29)
     - Command
   * - setup at SS, top
     - +33.0 ps
     - +33.0 ps
     - sign-off ``slack``
   * - hold at FF, top
     - +5.0 ps
     - +5.0 ps
     - sign-off ``slack``
   * - setup / hold at SS, top, flow's own timing
     - +32.0 / +15.7 ps
     - +32.0 / +15.7 ps
     - the ECO stage's report
   * - setup / hold at FF, top, flow's own timing
     - +288.6 / +5.0 ps
     - +288.6 / +5.0 ps
     - the ECO stage's report
   * - flat timing, SS setup / hold
     - +30.5 / +15.7 ps
     - +30.5 / +15.7 ps
     - ``make check-flat``, ``make flush-check-flat``
   * - flat timing, FF setup / hold
     - +288.4 / +3.5 ps
     - +288.4 / +3.5 ps
     - ``make check-flat``, ``make flush-check-flat``
   * - worst path through the spares, SS / FF
     - (through the OR3's output) +215.1 / +55.0 ps
     - +155.7 / +71.8 ps
     - the ECO stage's report
   * - static IR drop, top (sign-off; own check)
     - VDD 1.08%, VSS 1.01%; 0.96%, 1.47%
     - VDD 1.08%, VSS 1.01%; 0.96%, 1.47%
     - sign-off ``ir``; ``make top-check-ir``, ``make flush-check-ir``
   * - layer RC, top: worst layer, worst of 200 paths
     - M2 -2.6%, 3.59%
     - M2 -2.6%, 3.60%
     - ``make top-check-rc``, ``make flush-check-rc``
   * - stage margin, top (after the tree, routed)
     - 6.4 ps (25.6, 32.0)
     - 6.4 ps (25.6, 32.0)
     - ``make top-check-targets``, ``make flush-check-targets``
   * - SLVT share, top
     - 13.6%
     - 13.6%
     - as above
   * - cells, top (spares, of them in use)
     - 26,606 (660, 0)
     - 26,606 (660, 2)
     - final figures, ``make flush-spares``
   * - scan shift
     - 19 chains
     - 19 chains
     - ``make top-scan-shift``, ``make flush-scan-shift``
   * - floorplan and scan targets, top
     - 119 items
     - 119 items
     - ``make top-check-floorplan``, ``make flush-check-floorplan``
   * - power at TT on the workload
     - 219.3 mW
     - 219.3 mW
     - sign-off ``power``
   * - mutants, top: sign-off draw
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (on the patched RTL and bench)
     - sign-off ``mutants``
   * - coverage, lines / branches
     - 98.97% / 98.37%
     - 98.98% / 98.38%
     - sign-off ``coverage``
   * - bench simulation, 12 runs
     - about 20 to 24 s
     - 22.5 s
     - sign-off ``bench`` (``rtl_simulation_s``)

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Master
     - Inputs
     - Output
   * - ``spare_below_r1_c0_nor2_0``
     - NOR2x1
     - ``plateau_test_n`` (OR3 ``_24258_``), ``_05994_`` (``ctrl_flush``)
     - ``plateau_test_kept``
   * - ``spare_below_r1_c0_inv_0``
     - INVx1
     - ``plateau_test_kept``
     - ``_06475_``

``make flush-spares`` passed: ``below_r1_c0`` holds 2 cells in use as
logic and is still complete with an unused cell of every kind, all 44
clusters are complete, and no judged logic cell lies farther than 20 um
from a complete cluster (farthest 17.5 um). No hold buffer was used.
``make flush-spares-bad`` ran the check with ``nor2_0`` left off the list,
and it failed::

   check_spares: MISS  cluster below_r1_c0: spare_below_r1_c0_nor2_0 is wired as logic (A on plateau_test_n, B on _05994_, Y drives plateau_test_kept) but not on the used list
   check_spares: MISS  reach: 237 of 25630 judged logic cells farther than 20.0 um from a complete cluster, farthest rebuffer15 at 25.6 um
   flush-check-spares-bad: PASS, the check named the spare left off the list

Picture
-------

runs/rxsync_flush_final.eco.png shows the six touched nets (highlighted)
over the cells around ``below_r1_c0`` (run 28; run 29 drew the same
picture, byte for byte), framed on every cell that
they connect. The OR3 and the two spares lie near the top of the frame,
two of ``_06475_``'s loads and the inverter at the flush register about
20 um below them, ``_05994_``'s other loads at the bottom, and an output
SRAM to the east.

What stays open
---------------

``signoff/pending`` is empty.

- The change rewrote M1 to M6 and V1 to V5, because the tapped net ran on
  M5 and M6. The rehearsal on the OR3's ``metric_valid`` input would have
  changed M1 to M4 and V1 to V3 only, and was set aside because the plan
  keeps the combiner's registers out of the change (design review, G1).
- The bench's overflow trials were placed by sweeping against release
  1.3's RTL with a probe outside the repository, and reach the fault's
  cycle by one frame. Flushes from search with the first passing test in
  flight, ENABLE set in the cycle in which a flush ends, and flushes by a
  core reset are not among the trials. The ENABLE-clear trials catch no
  stuck value of the new term (testbench document, Release 1.4 bench).
- The control's flush assertion waits for a core reset through a register
  that only the assertion reads, since ``reset_all`` starts from random
  register values. Synthesis drops that register.
- Using a cluster's only hold buffer would leave it incomplete, and the
  reach item would fail around it (237 cells up to 25.6 um on a trial
  copy); release 1.4 needed none (design review, G2).
- Three survivors of the sign-off mutant draw are argued in the testbench
  document, not tested: a lane's reset synchronizer output stuck at 0, the
  control's ``t1_wrap`` inverted, and a lane's result-delay clear stuck at
  0. They are the release 1.3 survivors on the patched RTL.
- A proof of the ECO'd netlist against release 1.3's RTL, as a check that
  the two differ, ended without an answer (eqcheck exit 2) and is not
  counted. The bench's failure on release 1.3's RTL shows the difference.
- Release 1.3's weaknesses stand (runs/release_1.3.rst): 44 clusters at
  the top, 316 unjudged repeaters, flat hold at FF +3.5 ps, no crosstalk
  analysis, and sampled DRC windows.
