Layer RC and stage correlation
==============================

The flow estimates every net's wire from its global route, with one
resistance and one capacitance per micron for each layer
(``flow/rxsync_lane.layer_rc.tcl`` and ``flow/rxsync.layer_rc.tcl``, sourced
after the kit's values). This record compares those values and the timing
that they give with extraction of the final routed layout of each level,
and gives how setup and hold slack move from placement to sign-off.

The judged layouts are run 21: the main build of the flow of 53e4d55
(``make lane top handoff`` at the default thread count), which no fit has
seen. Its lane is that of run 20 (11c92ff); its top adds the ECO stage's
hold buffers of 53e4d55 (runs/layer_rc_by_load.rst). Extraction is the kit's: OpenRCX with the kit's rules and via
resistances (``flow/kit_extract.tcl``), the extractor that sign-off uses.
Timing figures rest on the typical-only SRAM views with a 10% derate, so
every slack and path delay here is an estimate; the layer R and C figures
do not depend on them.

How extraction is compared
--------------------------

Extraction gives each net's total resistance (the sum of its resistors)
and capacitance (the D_NET total, ground and coupling), not a value per
layer. ``flow/check_rc.tcl`` therefore fits per-layer values to the
totals of every routed signal net by least squares and compares them with
the estimate:

* resistance per micron of each layer and per cut of each via layer, as
  the estimate charges both;
* capacitance per micron of each layer alone, because the estimate
  charges no via capacitance, with each net's error taken relative to its
  whole load (wire and pins at SS), because a stage's delay error follows
  that ratio when drivers are sized to their loads.

A layer under 1% of the wire is not judged. The check also prints the
plain capacitance fit in fF with via columns, which run 19 judged, and
does not judge it. For path delay, the check takes the 200 worst setup
paths at SS on the kit's extraction and times exactly the same paths on
the estimate.

The fitted files come from ``make -f checks.mk fit-layer-rc`` (commit
11c92ff). It builds three draws of the whole flow, placement seeds 2, 3
and 4, each routed with the files in force, and pools their nets in one
fit per level. Round one, on the draws of run 19's files, moved lane M3
by 9.1% and top M3 by 43%, since the method changed, and rewrote both
files; round two, on draws routed with the new files, moved no layer by
more than 1.9% (lane) and 4.6% (top), so the files stayed. The commands
are ``make -f checks.mk lane-check-rc top-check-rc``.

Layer R and C
-------------

Estimate against extraction on the judged route. R is in ohm/um, C in
fF/um. The last column is the wire behind the fitted value over the three
draws of round one, which wrote the files.

.. list-table::
   :header-rows: 1

   * - Level, layer
     - Wire on the judged route (um)
     - R est / extr
     - R error
     - C est / extr
     - C error
     - Wire behind the fit (um)
   * - lane M2
     - 24,171
     - 29.80 / 29.79
     - 0.0%
     - 0.1527 / 0.1505
     - +1.5%
     - 70,736
   * - lane M3
     - 40,583
     - 31.30 / 31.30
     - 0.0%
     - 0.1299 / 0.1310
     - -0.9%
     - 124,185
   * - lane M4
     - 36,032
     - 18.04 / 18.03
     - 0.0%
     - 0.1524 / 0.1516
     - +0.6%
     - 107,969
   * - lane M5
     - 25,890
     - 18.99 / 18.99
     - 0.0%
     - 0.1082 / 0.1100
     - -1.7%
     - 76,438
   * - top M2
     - 34,786
     - 29.72 / 29.72
     - 0.0%
     - 0.1679 / 0.1640
     - +2.4%
     - 103,673
   * - top M3
     - 45,260
     - 31.29 / 31.29
     - 0.0%
     - 0.1290 / 0.1297
     - -0.6%
     - 134,545
   * - top M4
     - 53,950
     - 18.04 / 18.04
     - 0.0%
     - 0.1694 / 0.1702
     - -0.5%
     - 168,807
   * - top M5
     - 30,000
     - 18.99 / 18.99
     - 0.0%
     - 0.1320 / 0.1414
     - -6.7%
     - 94,953
   * - top M6
     - 62,123
     - 11.88 / 11.88
     - 0.0%
     - 0.1819 / 0.1741
     - +4.5%
     - 190,505
   * - top M7
     - 19,819
     - 12.51 / 12.51
     - 0.0%
     - 0.1077 / 0.1122
     - -3.9%
     - 62,995

M1 carries no signal wire at either level, nor do M6 and M7 in the lane or
M8 and M9 at the top, so those layers keep the kit's values. Every layer
of both levels meets the 8% target on the judged route; the worst is the
top's M5 at -6.7%, whose draws read 0.1339 to 0.1431 fF/um in round two.

The plain fit in fF with via columns, which the check prints and does not
judge, lies up to 28.2% from these values on the same route (top M3 0.1006
fF/um, with V1 at -0.062 fF a cut). Its values depend on how the vias
share the capacitance with the wires, and the estimate has no via
capacitance to give them, so they are no measure of the estimate.

Path delay
----------

Data arrival of the 200 worst setup paths at SS, estimate against the
kit's extraction, on the same routes. The third row is run 19's top
layout (the release layout, in the release build) judged with the new
files, and the fourth that layout as run 19 judged it, with the plain fit.

.. list-table::
   :header-rows: 1

   * - Route, files
     - Mean
     - Worst
     - Under 1%
     - 1-2%
     - 2-3%
     - 3-4%
     - 4-5%
     - Over 5%
   * - lane, runs 20 and 21
     - +0.79%
     - +1.61%
     - 137
     - 63
     - 0
     - 0
     - 0
     - 0
   * - top, run 21
     - +1.49%
     - +2.93%
     - 8
     - 165
     - 27
     - 0
     - 0
     - 0
   * - top, run 19 layout, new files
     - +0.56%
     - -2.95%
     - 151
     - 44
     - 5
     - 0
     - 0
     - 0
   * - top, run 19 layout, run 19 files
     - -0.89%
     - **-5.35%**
     - 111
     - 82
     - 5
     - 0
     - 0
     - 2

Both levels meet the 5% target on run 21. On run 21 the two paths from
``gather_overflow[1]`` to ``u_sync_control.state`` are no longer among the
top's 200 worst (its setup slack rose from +18.7 to +56.6 ps), so the
third row shows them on the layout where they missed: -2.95% and -2.92%
with the new files, against -5.35% and -5.27% before. On that layout the
new files also hold every layer within 5.6% (M5). The worst paths of run
21 run through the combiner's adders, estimated 2.9% slow.

Cause of run 19's two path misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this section come from sessions of the layout tool on the
run 19 layout of the top, outside the flow; no script for them is kept.
They use the same routed database, the same extraction and the same 200
paths as ``make -f checks.mk top-check-rc``.

Along the worst path (1,170.7 ps extracted against 1,108.1 ps estimated),
the estimate was short by 24 ps on one net alone: the output net of
``_24607_`` (an OAI221xp5) carries 26.6 um of M5 and eight vias, and
extracted at 5.55 fF of wire against 2.92 fF estimated. Two more nets were
short by 1.4 and 2.7 fF.

A wire's capacitance per micron depends on how crowded its neighbourhood
is, and the top is crowded in its logic band and sparse over the lanes and
in the channels. On nets longer than 10 um with 85% or more of their wire
on one layer, the extracted capacitance per micron (vias and pins
included) spreads by about a factor of two from the 10th to the 90th
percentile: M3 0.089 to 0.177, M4 0.126 to 0.236, M5 0.094 to 0.206 and
M6 0.116 to 0.261 fF/um. The net of ``_24607_`` read 0.21 fF/um on M5,
against 0.110 fF/um in run 19's fit. On nets of 0.5 to 3 fF estimated,
extraction was 13% to 23% above the estimate; on nets of 10 fF and more
it was within 1.3% of it.

Run 19's fit minimized the error in fF over all nets, so long nets set
the values, and it gave the vias up to 0.18 fF a cut (V6) and V1 a
negative value. The estimate charges no via capacitance (a via
capacitance set for V4 to V6 left the level's total estimated capacitance
unchanged to the last digit), so that share was lost to every net. Short
nets on weak drivers, which make up the logic band's paths, carried the
difference.

Estimates timed on the same 200 paths:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Mean
     - Worst
     - Over 5%
   * - run 19's files (plain fit with vias, routes drawn taut)
     - -0.89%
     - -5.35%
     - 2
   * - the same files, routes priced at gcell centers
     - +0.35%
     - -5.38%
     - 2
   * - plain fit without via columns, on this route (M2 0.200, M3 0.103,
       M4 0.203, M5 0.129, M6 0.217, M7 0.106 fF/um)
     - +2.58%
     - +5.94%
     - 5
   * - the layout tool's forecast from the kit's extraction rules
     - -0.48%
     - +3.14%
     - 0
   * - the flow's files of 11c92ff (fit by load, layers alone, on the
       draws)
     - +0.56%
     - -2.95%
     - 0

Folding the vias into the layers alone overshoots the combiner's adders,
whose long nets then set the values. The forecast from the kit's rules
meets the target, but with those rules in force the layer values no
longer enter the estimate (layer capacitances scaled by 1.2 gave the same
mean error and the same ten worst delays to 0.1 ps), so the flow would
no longer estimate with per-layer R and C, which the target and the next
blocks' hand-off name. The flow therefore keeps per-layer values and fits
them by load, which meets both targets on run 19's layout and on run 21.

Slack from stage to stage
-------------------------

``make -f checks.mk stage-table`` takes the main build and the three draws
(all routed with the files of 11c92ff and the ECO of 53e4d55), times each
placement in both corners (the flow times it at SS only, with ideal
clocks) and takes the later stages from the flow's own figures, the routed
ones on the kit's extraction. Setup and hold are the functional mode's
worst slack, in ps. For each level the table gives the main build (run 21)
and the spread over all four routes.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup SS, main
     - Setup SS, range
     - Setup FF, range
     - Hold SS, range
     - Hold FF, range
   * - lane, placement
     - 12.9
     - 7.8 to 22.5
     - 192.0 to 224.8
     - -2.8 to 4.9
     - -7.0 to -2.5
   * - lane, clock tree
     - 9.9
     - 9.9 to 24.2
     - 200.0 to 201.8
     - 10.2 to 20.2
     - 8.1 to 9.5
   * - lane, global route
     - 21.7
     - 21.3 to 23.6
     - 202.9 to 208.8
     - 15.1 to 22.6
     - 10.0
   * - lane, routed
     - 24.1
     - 24.1 to 30.1
     - 205.0 to 213.0
     - 15.3 to 20.7
     - 8.7 to 9.2
   * - top, placement
     - 37.4
     - 25.6 to 60.6
     - 271.8 to 325.8
     - -7.9 to -7.1
     - -9.8 to -9.5
   * - top, clock tree
     - 58.3
     - 37.6 to 60.1
     - 250.1 to 282.3
     - 21.4 to 25.0
     - 9.3 to 9.9
   * - top, global route
     - 53.0
     - 34.2 to 60.4
     - 272.9 to 298.6
     - 17.4 to 24.0
     - 10.0
   * - top, routed
     - 56.6
     - 42.8 to 60.3
     - 258.6 to 270.4
     - 21.9 to 25.6
     - 7.6 to 10.1

The placement figures use ideal clocks, so the step to the clock tree is
not a loss of the layout. From the tree to the routed layout, setup at SS
moved by -2.8 to +5.2 ps on the top and by +5.4 to +14.2 ps on the lane
(largest loss 2.8 ps, top draw of seed 2), within the 25 ps target on
every route. Hold at FF in the table is after the ECO stage. Before it,
the top's routed hold read 1.9 ps (main), -5.4 ps (seed 2), -3.5 ps
(seed 3) and 7.6 ps (seed 4), up to 15 ps below the tree's figure, and the
stage padded 54, 70 and 69 ends on the first three, each to 10.1 ps in
one round. No lane needed an ECO change.

Sign-off against the flow
-------------------------

The whole sign-off of run 19 (runs/release_1.0.rst) against the flow's
routed figures at SS (setup) and FF (hold), both on the kit's extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - lane
     - +28.2
     - +28.3
     - +9.4
     - +9.5
   * - top
     - +18.7
     - +18.6
     - +2.1
     - +2.1

Before the flow timed on the kit's extraction (3d7248b), the top's hold
read +10.1 ps in the flow and -4.6 ps at sign-off.
