Layer RC and stage correlation
==============================

The flow estimates every net's wire from its global route, with one
resistance and one capacitance per micron for each layer
(``flow/rxsync_lane.layer_rc.tcl`` and ``flow/rxsync.layer_rc.tcl``, sourced
after the kit's values). This record compares those values and the timing
that they give with extraction of the routed levels, and gives how setup
and hold slack move from placement to the routed layout.

All layouts below were built at commit 88b7d45, and later commits change
only checks and records. The routed level that is judged is the final route
of the main build (``make lane top``), which no fit has seen. Timing figures
rest on the typical-only SRAM views with a 10% derate, so every slack and
path delay here is an estimate. The layer R and C figures do not depend on
them.

How extraction is compared
--------------------------

Extraction gives each net's total resistance and capacitance (ground and
coupling), not a value per layer. ``flow/check_rc.tcl`` therefore fits each
layer's R and C per micron, and each via layer's R and C per cut, to the
totals of every routed signal net by least squares, and compares the
layers' values with the estimate. A layer under 1% of the wire is not
judged. For path delay, the check takes the 200 worst setup paths at SS on
extracted wires and times exactly the same paths on the estimate.

The fitted files come from ``make -f checks.mk fit-layer-rc``. It builds
three more draws of the whole flow, placement seeds 2, 3 and 4, each routed
with the fitted files in force, and pools their nets in one fit per level.
The files in the commit were fitted on the second round of draws (the
routes named in each file's header). The third round, routed with these
files, refits within 2.4% on the lane and 4.5% on the top, inside the 5%
that the target allows before it rewrites a file, so the target now leaves
both files as they are.

Layer R and C
-------------

Estimate against extraction on the final route (``make -f checks.mk
lane-check-rc top-check-rc``). R is in ohm/um, C in fF/um, and the last
column is the wire that the fit rests on, over the three draws.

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
     - 22,857
     - 29.64 / 29.69
     - -0.2%
     - 0.1937 / 0.2004
     - -3.3%
     - 68,021
   * - lane M3
     - 39,238
     - 31.27 / 31.28
     - 0.0%
     - 0.1280 / 0.1229
     - +4.1%
     - 118,614
   * - lane M4
     - 35,886
     - 18.02 / 18.05
     - -0.2%
     - 0.1510 / 0.1435
     - +5.3%
     - 107,034
   * - lane M5
     - 25,939
     - 18.99 / 19.00
     - 0.0%
     - 0.1184 / 0.1148
     - +3.2%
     - 77,170
   * - top M2
     - 42,264
     - 29.71 / 29.71
     - 0.0%
     - 0.2231 / 0.2115
     - +5.5%
     - 130,233
   * - top M3
     - 52,691
     - 31.29 / 31.28
     - 0.0%
     - 0.1086 / 0.1106
     - -1.8%
     - 159,747
   * - top M4
     - 60,789
     - 18.05 / 18.05
     - 0.0%
     - 0.1891 / 0.1860
     - +1.6%
     - 176,142
   * - top M5
     - 35,235
     - 18.99 / 18.99
     - 0.0%
     - 0.1281 / 0.1351
     - -5.1%
     - 94,354
   * - top M6
     - 67,550
     - 11.88 / 11.88
     - 0.0%
     - 0.1454 / 0.1414
     - +2.8%
     - 173,140
   * - top M7
     - 21,486
     - 12.51 / 12.51
     - 0.0%
     - 0.1059 / 0.1184
     - **-10.5%**
     - 57,269

M1 carries no signal wire at either level, nor do M6 and M7 in the lane or
M8 and M9 at the top, so those layers keep the kit's values. Every layer
meets the 8% target except the top's M7 capacitance, which misses. Over the
lanes the top's M7 came out at 0.128 fF/um on this route against 0.102 to
0.111 on the routes before it, with 29% of its wire beside another net
against 19% (``make -f checks.mk top-wire-report``), and the three draws
put the whole layer at 0.099 to 0.110. Single draws of the top spread by up
to 14% on M5 and 10% on M7, and this route's M7 lies 7% above the highest
draw, so one value per layer can't hold every route of the top within 8%. ``runs/layer_rc.rst`` gives the cause.

Path delay
----------

Data arrival of the 200 worst setup paths at SS, estimate against
extraction, on the same final routes:

.. list-table::
   :header-rows: 1

   * - Level
     - Mean
     - Worst
     - Under 1%
     - 1-2%
     - 2-3%
     - 3-4%
     - 4-5%
     - Over 5%
   * - lane
     - +0.66%
     - +2.52%
     - 159
     - 37
     - 4
     - 0
     - 0
     - 0
   * - top
     - +1.04%
     - +3.20%
     - 59
     - 114
     - 25
     - 2
     - 0
     - 0

Both levels meet the 5% target. The top's worst path runs inside the
CORDIC (``g_stage[3]`` to ``g_stage[4]``); the broadcast buses to lane 0,
which missed on the route of 139917c, lie at +3.15% and +2.53%.

Slack from stage to stage
-------------------------

``make -f checks.mk stage-table`` takes the main build and the three draws,
times each placement in both corners (the flow times it at SS only, with
ideal clocks) and takes the later stages from the flow's own figures. Setup
and hold are the functional mode's worst slack, in ps. For each level the
table gives the main build and the spread over all four routes.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup SS, main
     - Setup SS, range
     - Setup FF, range
     - Hold SS, range
     - Hold FF, range
   * - lane, placement
     - 16.8
     - 16.8 to 24.7
     - 212.3 to 224.1
     - -3.3 to 4.5
     - -13.9 to -5.2
   * - lane, clock tree
     - 1.2
     - 1.2 to 24.8
     - 199.2 to 202.0
     - 11.9 to 21.8
     - 9.0 to 9.3
   * - lane, global route
     - 33.3
     - 28.2 to 36.5
     - 193.4 to 209.9
     - 18.6 to 23.5
     - 10.0
   * - lane, routed
     - 34.9
     - 28.3 to 38.3
     - 191.7 to 212.1
     - 19.0 to 21.9
     - 10.0 to 10.1
   * - top, placement
     - -0.6
     - -0.6 to 45.1
     - 253.7 to 284.4
     - -8.0 to -6.3
     - -12.8 to -11.1
   * - top, clock tree
     - 24.1
     - 24.1 to 80.1
     - 246.3 to 274.8
     - 15.1 to 24.6
     - 9.4 to 9.6
   * - top, global route
     - 51.1
     - 12.2 to 80.8
     - 219.6 to 258.3
     - 13.6 to 21.4
     - 10.0
   * - top, routed
     - 51.5
     - 4.4 to 71.2
     - 218.1 to 261.4
     - 14.6 to 26.3
     - 10.1

The movement from one stage to the next, as the largest loss and the
largest gain of setup slack at SS over the four routes:

.. list-table::
   :header-rows: 1

   * - Step
     - Lane, setup SS
     - Top, setup SS
     - Lane and top, hold
   * - placement to clock tree
     - -15.6 to +0.9
     - +0.3 to +40.7
     - hold repaired to 9.0 ps or more at FF
   * - clock tree to global route
     - +7.1 to +32.1
     - -60.0 to +27.0
     - up to 3.2 ps lost at SS, none at FF
   * - global route to routed
     - -0.2 to +1.8
     - -9.6 to +0.4
     - up to 2.4 ps lost at SS, none at FF
   * - clock tree to routed
     - +7.2 to +33.7
     - -67.8 to +27.4
     - up to 2.8 ps lost at SS, none at FF

The specification's stage margin (routed WNS within 25 ps of post-CTS) is
met by the lane on three of four routes and by the top on two of four. The
main build misses at both levels: the lane by 33.7 ps and the top by
27.4 ps, both because the routed figure is better than the one after the
tree.

Why the top's margin moved between two routes
---------------------------------------------

The top's routed WNS was 37.6 ps below its post-CTS figure on the route of
15937f9 and 3.7 ps above it on the route of 139917c, with only new lane
views between them. The worst path at each stage is a different path, so
the margin compares unrelated paths, and it moves with whichever path
comes out worst after routing.

At 15937f9 the routed WNS was set by a broadcast path from the frame
sequencer to lane 0. Its slack and that of a CORDIC endpoint, timed at
each stage by this commit's ``flow/stage_timing.tcl``, copied into a
checkout of 15937f9 and run there on its ``make lane top`` build, in ps at
SS:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Clock tree
     - Global route
     - Routed
   * - ``u_lane0/ctrl_read_start[8]``
     - 179.7
     - 103.2
     - 45.0
   * - ``u_lane0/cfg_wdata[26]``
     - 299.0
     - 77.1
     - 89.6
   * - ``u_cordic.g_stage[1].u_stage.out_y[25]``
     - 82.6
     - 84.9
     - 82.9

The broadcast nets to lane 0 (``cfg_*`` from the register file and
``ctrl_*`` from the frame sequencer) run over 200 um. After the tree each
is driven by a few large buffers. The repair at global route splits them
for slew into chains of small buffers, since their slack stays above the
setup margin, and detailed routing then adds their coupling as a bundle
over lane 0. On the main route of 88b7d45 (``make -f checks.mk
top-stage-paths``)::

    stage_timing: cts func_SS max u_lane0/ctrl_read_start[8] 400.3 ps, from u_frame_sequencer.ctrl_read_start[8]$_SDFFE_PP0P_/QN
    stage_timing: global_route func_SS max u_lane0/ctrl_read_start[8] 102.9 ps, from u_frame_sequencer.ctrl_read_start[8]$_SDFFE_PP0P_/QN
    stage_timing: final func_SS max u_lane0/ctrl_read_start[8] 131.5 ps, from u_frame_sequencer.ctrl_read_start[8]$_SDFFE_PP0P_/QN

Such a path becomes the top's routed WNS whenever it lands below the top's
own worst path (the CORDIC or the output FIFO, 50 to 90 ps).

The lane views decide where it lands. Each lane route gives its input pins
other setup and hold arcs, and after the lane's scan-enable change the
view gave ``ctrl_read_start[8]`` 21 ps more setup room (-95 to -116 ps at
the smallest slews) and the lane's clock tree 11 ps more insertion
delay. The views are written as the specification asks: one corner per
session, from the routed lane, without the driving cell. At 139917c the
broadcast paths therefore ended at 77 to 129 ps routed and the WNS stayed
on an internal path. On the draws the other way round also occurs: on the
main lane of 88b7d45 and the main top, the path that is worst after the
tree (a lane FIFO read at 1.2 ps, the top's reset input at 24.1 ps) is
repaired at global route, and the routed WNS is 27 to 34 ps better.

Margins per stage
-----------------

From the movement above, these are the margins that each stage must keep
above the routed target, at SS for setup and at both corners for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
     - Basis
   * - clock tree
     - 70 ps at the top, 0 in the lane
     - 10 ps
     - largest loss to the routed layout, 67.8 ps (top, draw 4)
   * - global route
     - 10 ps
     - 10 ps
     - largest loss to the routed layout, 9.6 ps (top, draw 3)
   * - routed
     - 0
     - 10 ps
     - hold ends at 10.0 to 10.1 ps at FF on every route

The flow repairs with 10 ps of setup and hold margin after the tree and at
global route, and with 0 ps of setup and 10 ps of hold after routing. The
global route and routed margins cover the measured movement. The clock
tree's margin does not: a setup margin of 70 ps there is what the top's
draws ask for. The flow has not been changed to it, since the repair at
global route restores the slack it needs for the routed target, and
because the stage margin fails on gains as often as on losses, which no
repair margin removes.

Reproducing this record
-----------------------

Rebuild and judge in this order (about 35 minutes in all)::

    make -f checks.mk fit-layer-rc      # draws and fit; rewrites a file only on a move over 5%
    make lane top                       # the main build with the fitted files
    make -f checks.mk lane-check-rc top-check-rc
    make -f checks.mk stage-table lane-check-targets top-check-targets
    make -f checks.mk top-wire-report lane-wire-report

If ``fit-layer-rc`` rewrites a file, commit it and run the sequence again,
since the draws and the main build are then routed with the new values.
The power grid, the layer set and the floorplan all change the neighbours
of the wire, so the fit must be renewed after any of them.

Not checked
-----------

The extraction that the flow and check_rc use sees no lane metal under the
top's wires, and this record does not compare it with the sign-off
command's extraction. Hold and setup of the shift mode move as well but are
not tabulated here. Timing a saved stage again, as ``flow/stage_timing.tcl``
does, gave the main top's global route 6.3 ps of hold at FF where the flow's
own figure is 10.0 ps, so the table takes the flow's figures wherever the
flow writes them.
