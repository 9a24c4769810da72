Sign-off at 3d7248b
===================

Runs 13 and 14 are the whole sign-off of both levels on the layouts of
3d7248b, built with ``make lane top`` and run with ``signoff run ...
--record`` (the lane with ``-j 4``, the top with ``-j 8``), followed by
the project's own scripts. The layouts carry every change of this round:
no crosstalk buffering at the top, setup repair at global route on failing
paths alone, the scan-enable tree kept at its drive, output buffers on the
lanes' chain outputs, the ECO stage, the redrawn SRAM supply vias, the
wider top grid, the lane's supply pin windows at the M8 crossings and the
layer RC fitted on three draws. Excerpts of the reports are in
runs/signoff/rxsync_lane.txt and runs/signoff/rxsync.txt.

Verdicts
--------

::

   SIGNOFF PASS rxsync_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rxsync (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make lane-scan-shift top-scan-shift``
     - pass: 4 chains of the lane alone, 19 chains through the top
   * - ``make xprop``
     - pass
   * - ``make check-flat``
     - pass: SS setup +23.0 ps, hold +13.3 ps; FF setup +290.9 ps,
       hold +5.5 ps
   * - ``make lane-check-targets top-check-targets``
     - lane pass (SLVT 13.0%, stage margin 7.4 ps); top miss (SLVT 17.5%,
       stage margin 29.1 ps: 81.0 ps after the tree, 64.2 ps at global
       route, 51.9 ps routed)
   * - ``make lane-check-rc``
     - miss: M2 capacitance 9.0% (limit 8%); 200 paths within 3.06%
   * - ``make top-check-rc``
     - miss: M3 capacitance 18.9%, M7 -9.8%; 200 paths within 4.70%
   * - ``make top-check-ir``
     - pass: VDD 0.96%, VSS 1.47% (limit 2.0%)
   * - ``make lane-check-floorplan top-check-floorplan``
     - pass: 67 and 119 items
   * - ``make bench-probe``
     - pass: the start word 12 cycles after the fine-CFO sum on every
       stream
   * - ``make eco-repair``
     - pass
   * - ``make handoff``
     - pass: every view of both levels checked against the final run

Diagnosis of what is open
-------------------------

The top fails two checks::

   fail slew/func/SS: 43 pins over; worst u_lane1/test_mode 0.4812 ns (at most 0.32)
   fail hold/func/FF: -0.004604 ns (at least 0), rx0_data[18] to u_lane0/rx_data[18];
        7 of 9976 endpoints miss, by 0.01745 ns in all

``test_mode`` is constant in both modes by case analysis, like ``scan_en``,
so the router's repair sees no slew on its net, which runs from one port
buffer to the four lanes and the reset bypass. The scan-enable tree was
kept at its drive for the same reason; ``test_mode`` has no such tree.

The hold misses are on the paths from the ``rx*_data`` ports into the
lanes at FF. The flow repaired hold to 10 ps in its session with both
corners, where the port budgets stand at the slow corner's mean clock
arrival, while sign-off places them at FF's own.
The same kind of gap was seen on the lane (10.1 ps against 7.6 ps
with one corner loaded). The ECO stage times in the flow's session too, so
it did not see the misses. A trial hold round in a session of FF alone,
on a branch that did not land, read +10.1 ps at the top as well, so the
port budget explains only part of the gap, and its cause is not found.
A trial with the router's repair of constant nets left the top unchanged,
so ``test_mode`` keeps its slew.

The top's IR drop by the command read VDD 3.22% and VSS 4.47% on the grid
of runs/power_grid.rst, because the command fed each lane's current at the
middle of each whole M5 strap that the lane's LEF gave as a supply pin,
and carried it along the lane's M5 to the next M8 crossing, a drop that
the lane's own run already counts. The lane's supply pins are now windows
on its M5 straps at the M8 crossings only (2.0 um high), which is where the
top joins and feeds the lane. The lane's own drop is unchanged (0.476% on
VSS).

The layer RC fit was rewritten by the first round of draws on the current
flow (the top's M6 moved 19.1%). A second round, which the fit's own rule
asks for when a file is rewritten, was not run. On the main route the top's
M3 reads 0.089 fF/um against 0.106 fitted on the draws, and its M7 0.109
against 0.099. The 200 worst paths stay within 5% at both levels.

The top's stage margin moved from 1.8 ps (8908655) to 29.1 ps with the new
grid and the refitted RC. Global route loses 16.8 ps against the tree and
detailed routing another 12.3 ps, on the output FIFO's read path from
``read_pending`` to ``out_data``. This was not worked further.
