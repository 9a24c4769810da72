Layer RC and stage correlation
==============================

The flow estimates every net's wire from its global route, with one
resistance and one capacitance per micron for each layer
(``flow/rxsync_lane.layer_rc.tcl`` and ``flow/rxsync.layer_rc.tcl``, sourced
after the kit's values). This record compares those values and the timing
that they give with extraction of the final routed layout of each level,
and gives how setup and hold slack move from placement to sign-off.

The judged layouts are run 19: the main build of the release commit's flow
(``make lane top handoff`` at the default thread count, on the files of
29265b3), which no fit has seen. Extraction is the kit's: OpenRCX
with the kit's rules and via resistances (``flow/kit_extract.tcl``), the
extractor that sign-off uses. Timing figures rest on the typical-only SRAM
views with a 10% derate, so every slack and path delay here is an
estimate; the layer R and C figures do not depend on them.

How extraction is compared
--------------------------

Extraction gives each net's total resistance (the sum of its resistors)
and capacitance (the D_NET total, ground and coupling), not a value per
layer. ``flow/check_rc.tcl`` therefore fits each layer's R and C per
micron, and each via layer's R and C per cut, to the totals of every
routed signal net by least squares, and compares the layers' values with
the estimate. A layer under 1% of the wire is not judged. For path delay,
the check takes the 200 worst setup paths at SS on the kit's extraction
and times exactly the same paths on the estimate.

The fitted files come from ``make -f checks.mk fit-layer-rc`` (commit
35b4830). It builds three draws of the whole flow, placement seeds 2, 3
and 4, each routed with the files in force, and pools their nets in one
fit per level. Round one, on draws routed with the earlier files (fitted
to the layout tool's own extraction), moved lane M2 by 19.1% and top M2
by 20.0%, and rewrote both files; round two, on draws routed with the new
files, moved no layer by more than 3.3% (lane) and 4.9% (top), so the
files stayed. The commands are ``make -f checks.mk lane-check-rc
top-check-rc``.

Layer R and C
-------------

Estimate against extraction on the judged route. R is in ohm/um, C in
fF/um. The last column is the wire behind the fitted value over the three
draws of round one.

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
     - 23,461
     - 29.79 / 29.80
     - 0.0%
     - 0.1567 / 0.1589
     - -1.4%
     - 71,151
   * - lane M3
     - 40,254
     - 31.30 / 31.30
     - 0.0%
     - 0.1190 / 0.1176
     - +1.2%
     - 121,660
   * - lane M4
     - 36,739
     - 18.04 / 18.03
     - 0.0%
     - 0.1461 / 0.1384
     - +5.6%
     - 107,945
   * - lane M5
     - 25,648
     - 18.99 / 18.99
     - 0.0%
     - 0.1118 / 0.1097
     - +1.9%
     - 78,088
   * - top M2
     - 35,897
     - 29.72 / 29.72
     - 0.0%
     - 0.1657 / 0.1599
     - +3.6%
     - 104,205
   * - top M3
     - 45,623
     - 31.29 / 31.29
     - 0.0%
     - 0.0900 / 0.0944
     - -4.6%
     - 137,182
   * - top M4
     - 56,348
     - 18.04 / 18.04
     - 0.0%
     - 0.1793 / 0.1772
     - +1.2%
     - 171,205
   * - top M5
     - 29,189
     - 18.99 / 18.99
     - 0.0%
     - 0.1119 / 0.1104
     - +1.3%
     - 92,611
   * - top M6
     - 59,857
     - 11.88 / 11.88
     - 0.0%
     - 0.1689 / 0.1735
     - -2.7%
     - 188,767
   * - top M7
     - 21,056
     - 12.51 / 12.51
     - 0.0%
     - 0.0958 / 0.0937
     - +2.3%
     - 63,736

M1 carries no signal wire at either level, nor do M6 and M7 in the lane or
M8 and M9 at the top, so those layers keep the kit's values. Every layer
of both levels meets the 8% target on the judged route. A single route
still spreads: on the layout of 35b4830 (run 18) the top's M5 read
0.1245 fF/um, outside the draws' 0.1129 to 0.1199, and missed by 10.1%
(runs/extraction_and_controls.rst).

Path delay
----------

Data arrival of the 200 worst setup paths at SS, estimate against the
kit's extraction, on the same routes:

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
     - +0.50%
     - +1.08%
     - 196
     - 4
     - 0
     - 0
     - 0
     - 0
   * - top
     - -0.89%
     - **-5.35%**
     - 111
     - 82
     - 5
     - 0
     - 0
     - 2

The lane meets the 5% target. The top misses it on two paths, from
``gather_overflow[1]`` to ``u_sync_control.state[1]`` and ``state[0]``
(-5.35% and -5.27%, 1,170.7 ps extracted against 1,108.1 ps estimated).
Along the first, the estimate is short by 24 ps on one net alone: the net
of ``_24607_`` extracts at 6.1 fF against 3.5 fF estimated, and two more
nets by 1.4 and 2.7 fF. The layers' averages hold (above); what the
estimate misses is the capacitance of a few short nets in the top's logic
band, as on the output FIFO's path that missed at 35b4830. The item stays
open in ``signoff/pending`` (``top_layer_rc``).

Slack from stage to stage
-------------------------

``make -f checks.mk stage-table`` takes the main build and the three draws
(round two), times each placement in both corners (the flow times it at SS
only, with ideal clocks) and takes the later stages from the flow's own
figures, the routed ones on the kit's extraction. Setup and hold are the
functional mode's worst slack, in ps. For each level the table gives the
main build and the spread over all four routes.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup SS, main
     - Setup SS, range
     - Setup FF, range
     - Hold SS, range
     - Hold FF, range
   * - lane, placement
     - 17.2
     - 17.2 to 27.1
     - 214.6 to 227.3
     - -3.2 to 3.9
     - -15.2 to -4.7
   * - lane, clock tree
     - 10.3
     - 10.3 to 24.7
     - 172.7 to 204.5
     - 16.2 to 20.9
     - 9.4 to 10.0
   * - lane, global route
     - 23.2
     - 21.7 to 28.5
     - 176.6 to 208.4
     - 17.2 to 22.4
     - 10.0
   * - lane, routed
     - 28.2
     - 24.3 to 32.0
     - 177.9 to 211.2
     - 17.0 to 21.0
     - 7.4 to 9.4
   * - top, placement
     - 66.7
     - -113.8 to 66.7
     - 293.8 to 314.9
     - -8.0 to -5.8
     - -9.9 to -8.7
   * - top, clock tree
     - 32.2
     - 32.2 to 79.2
     - 279.5 to 293.5
     - 12.4 to 23.0
     - 9.7 to 10.0
   * - top, global route
     - 46.1
     - 34.0 to 83.4
     - 279.7 to 304.9
     - 12.8 to 22.3
     - 10.0 to 10.1
   * - top, routed
     - 18.7
     - 18.7 to 85.5
     - 275.8 to 298.8
     - 14.6 to 22.1
     - 2.1 to 7.7

The placement figures use ideal clocks, so the step to the clock tree is
not a loss of the layout. From the tree to the routed layout, setup at SS
moved by -13.5 to +6.3 ps on the top and by +3.0 to +17.9 ps on the lane
(largest loss 13.5 ps, main top), within the 25 ps target on every route;
hold at FF fell by up to 7.6 ps (main top) from the tree's repaired
10 ps. No route needed an ECO change: each ECO stage found every end met
on the kit's extraction.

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
