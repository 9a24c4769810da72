Routed layouts and their sign-off
=================================

Both levels were built from RTL to GDS at commit 139917c (``make lane top
handoff``, about five minutes) and given a whole ``signoff run`` each, the
lane with ``--record``. The sign-off reports are excerpted in
``runs/signoff/rxsync_lane.txt`` and ``runs/signoff/rxsync.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (flow, ps)
     - Lane post-CTS
     - Lane routed
     - Top post-CTS
     - Top routed
   * - setup WNS, SS
     - +12.4
     - +19.6
     - +63.1
     - +66.8
   * - setup WNS, FF
     - +205.3
     - +203.4
     - +249.8
     - +253.6
   * - hold, SS / FF
     - +20.6 / +9.5
     - +20.3 / +10.1
     - +23.1 / +9.4
     - +24.8 / +10.1
   * - cells
     - 23,514
     - 23,654
     - 26,042
     - 34,629
   * - SLVT
     - 12.5%
     - 13.8%
     - 16.7%
     - 16.1%

Global routing had no overflow at either level, and the router left no
marker. The sign-off reads +30.4 ps setup and +9.3 ps hold on the lane, and
the lane gives SIGNOFF PASS with all 27 checks::

    SIGNOFF PASS rxsync_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top reads +80.9 ps setup and +7.5 ps hold in the sign-off. 25 checks
pass, ``levels`` among them now that the lane passes; three fail and one is
open::

    OPEN  mutants      24 of 30 caught (0 others proved equivalent, 1 set aside)
    FAIL  drc          rule/M4.W.3: 1734 of 'M4 vertical width may not be an even
                       integer multiple of its minimum width'
    ERROR power, ir    power.macro_mw: fakeram7_256x32 must be a macro of the layout
    SIGNOFF FAIL rxsync (not signed off): 25 passed; failed: power, ir, drc; open: mutants

The M4.W.3 markers are the 96 nm M4 pads that the power grid puts on the
SRAMs' supply bars, in the lanes' SRAM rows and at the top's three SRAMs.
The lane's own DRC passes because it checks 36 of its 132 windows. The
power and IR checks stop on the locked macro power of the 256x32 SRAM,
which lies only inside the lanes; the project's own IR check stands in.
The mutant count was 25 of 30 in CI on the same RTL and bench: a mutant
whose proof is undecided within the time limit counts as a survivor, so
the figure moves with the machine's load.

Changes that this pass needed
-----------------------------

The lane's first whole run at this stage failed ``electrical``: 11 leaf
buffers of the scan-enable tree saw 343 ps of slew at SS against 320 ps,
each trunk buffer driving 24 of them across the lane. With groups of 16 the
check passes.

The flow's layer RC was fitted to extraction of the routed levels (``make
fit-layer-rc``). Before the fit the kit-derived capacitance was 18% to 60%
off on the lane's layers and up to 98% off on the top's M7; after it, on a
new route:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst layer, before
     - Worst layer, after
     - Worst of 200 paths, before
     - Worst of 200 paths, after
   * - lane
     - 60.5% (M5, C)
     - 5.3%
     - 5.25%
     - 0.83%
   * - top
     - 98.0% (M7, C)
     - 13.7% (M6, C)
     - 7.93%
     - 5.94%

On the route just after the fit the top's worst layer was 6.5% and its
worst path 1.8%; the next route, after the lane's scan-enable change,
moved M6 to 13.7%. The top's fit is therefore still open.

The top's stage margin was 37.6 ps on the route just after the fit and
3.7 ps on the final one, with no change to the top's own scripts in
between, only new lane views. The figure moves by more than the margin
itself from one route to the next, which is noted as a weakness.

The project's own scripts on these layouts:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift, lane and top
     - 4 and 19 chains pass
   * - SLVT and stage margin
     - lane 13.8%, 7.2 ps; top 16.1%, 3.7 ps
   * - layer RC
     - lane 5.3% and 0.83%, passes; top 13.7% and 5.94%, misses
   * - flat timing, SS and FF
     - setup +19.6 / +255.0 ps, hold +20.3 / +7.9 ps, passes
   * - static IR drop of the top
     - VDD 1.63%, VSS 2.23% against 2.0%, misses
   * - four-state simulation
     - passes (CI)

Not run on these layouts: the floorplan and scan target check of the top,
which has no targets for the top level yet.
