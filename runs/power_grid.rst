Power grid of both levels
=========================

This run mends the top's M4.W.3 markers and strengthens the top's grid
against its static IR drop. Both levels were built at dd50f09 (``make lane
top``) and checked with ``signoff run --only`` on the checks named below.
The excerpts of the sign-off reports are in ``runs/signoff/power_grid.txt``.

M4.W.3 on the SRAM supply vias
------------------------------

The top's whole sign-off at 139917c failed DRC on one rule beyond a stock
block's::

    rule/M4.W.3: 1734 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (229.77, 113.54) in rxsync, ...

Each marker pair is one via of the power grid onto an SRAM supply bar. The
SRAMs have no layout, so in the GDS the via's M4 pad stands alone: 216 or
202 nm wide and 96 nm high, the full height of the bar. The kit forbids a
short M4 shape whose height is an even multiple of 24 nm. pdngen sizes the
pad to the bar whatever its row limit or via master, so the power stage of
each level now redraws these vias after pdngen. Each keeps its place and
width and gets a 72 nm pad with one row of four square cuts, 24 nm inside
the bar above and below. A larger pad would leave the bar and cross the
SRAM's M4 obstruction, and two rows of cuts do not fit in 72 nm.

In the lane 1,540 vias are redrawn, and at the top 1,644. The top's DRC
now finds no rule beyond a stock block's in its 202 sampled windows. The
stock rule V4.M5.AUX.2 rose there from 174 to 4,643 markers, because the
new square cuts are narrower than the M5 strap. The lane's own DRC passed
before too, because its 36 sampled windows held few of these vias, so it
was run again with other draws (``--seed``).

.. list-table::
   :header-rows: 1

   * - DRC run
     - Windows
     - Rules beyond a stock block's
     - Stock markers
   * - top, default draw
     - 202 of 1,008
     - none (1,734 of M4.W.3 at 139917c)
     - 89,879 in 16 rules (73,905 in 18)
   * - lane, default draw
     - 36 of 132
     - none
     - 13,020 in 9 rules
   * - lane, seed 1
     - 36 of 132
     - none
     - 13,869 in 9 rules

Static IR drop of the top
-------------------------

The sign-off command now judges power and IR at the top, with each lane at
the 45.7 mW of its own run. It finds that run only when the run's inputs
hold the lane's current GDS and it measured power, so a lane run of drc,
power and ir was made first. Without such a run the command takes the lanes
at 0 mW and says only that their power is "only what Liberty and
power.macro_mw state". The figures with the lanes at 0 mW were taken that
way, at 139917c's layout before a lane run existed in this build, and at
the new layout with the output folder where the command does not look for
the lane's run.

With the lanes left out, the drop on the grid at 139917c peaked at the
metric-history SRAM on the north edge (17.9 mV on VSS). The M9 straps were
1.6 um wide, 21.6 um apart a net, and each carries its band and lane
current for up to 29 um to the nearest feed point. The grid now has:

- M8 and M9 straps 2.0 um wide, the kit's widest (M8.W.5, M9.W.5),
- M9 at 10.8 um a net, so 176 feed points a net instead of 88,
- four rows of cuts in each M5-M8 stack instead of two (a 288 nm M6 pad,
  within M6.W.2 and not an even multiple of 32 nm as M6.W.3 asks).

The M8 positions over the lanes are unchanged, so the lane's sources stay
as they were. ``make power-sources`` writes both levels' feed points from
the power stage into the sign-off configurations.

With the lanes counted, the command's figure at the top is dominated by a
path inside the lanes. Its current file shows that it charges each lane's
current at one node on each of the lane's M5 supply pins, the middle of
the strap (y = 60.2 um), and from there along the lane's own M5 to the
next M8 crossing of its net. The current map shows this (``runs/power_grid_vss_m5.png``, written by
``flow/drop_map.py`` from the command's ``ir/VSS.current.csv``, red at
1.9 mA): the lanes' M5 straps carry current only around their middle.
On VSS the nearest crossings are 4.9 and 5.9 um away, so each strap takes
about 1.8 mA through 10 ohm of M5, about 19 mV. On VDD a crossing lies
0.5 um from the middle, and the drop is mostly on M9, where the whole
lane current of each strap enters 15 um from the nearest feed point. The
lane's own run already counts its M5 drop, with the current spread over
the lane. The project's own check, whose drop analysis runs in the
router, spreads a block's current over the nodes where the top's vias land
on its pins, and reads 5.0 mV at the lanes on VSS on the same layout.

.. image:: power_grid_vss_m5.png
   :alt: current on M5 of VSS at the top, with the lanes counted

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 139917c
     - This run
   * - top DRC, rules beyond a stock block's
     - M4.W.3, 1,734 markers
     - none
   * - lane IR drop, sign-off (VDD / VSS)
     - 0.388% / 0.439%
     - 0.420% / 0.476%
   * - top IR drop, sign-off, lanes at 0 mW (VDD / VSS)
     - 1.88% / 2.56%
     - 1.08% / 1.00%
   * - top IR drop, sign-off, lanes at 45.7 mW (VDD / VSS)
     - not run
     - 3.22% / 4.47%, worst at the lanes' middle
   * - top IR drop, own check (VDD / VSS)
     - 1.63% / 2.23%
     - 0.96% / 1.47%
   * - top routed setup WNS, SS / FF (flow)
     - +66.8 / +253.6 ps
     - +61.0 / +249.2 ps
   * - top routed hold, SS / FF (flow)
     - +24.8 / +10.1 ps
     - +20.4 / +10.1 ps
   * - top post-CTS setup WNS, SS (flow)
     - +63.1 ps
     - +30.2 ps
   * - top setup / hold, sign-off
     - +80.9 / +7.5 ps
     - +66.7 / +9.1 ps
   * - top worst slew / capacitance, sign-off
     - 157.3 ps / 5.45 fF
     - 161.2 ps / 4.92 fF
   * - top cells
     - 34,629
     - 34,980

The lane's layout is otherwise the same cell for cell (23,654 cells, +19.6
ps setup and +10.1 ps hold routed), and its sign-off slack is unchanged
(+30.4 ps setup, +9.3 ps hold, slack and electrical pass). Its drop rose by
0.03 to 0.04%, still worst at the 256x32 SRAM. The redrawn vias have a
quarter of the cut area of pdngen's two 216 nm cuts. At the top, the
sign-off setup slack fell by 14 ps and hold rose by 1.6 ps. The worst setup
path is now the core reset input. The post-CTS slack fell by 33 ps, and
routing recovered most of it. The larger stacks take more M6 and M7 tracks
over the lanes, which is the likely cause, but this was not isolated.

The two IR figures differ in more than the lane model. The project's check
takes the SS supply (0.63 V), the specification's SRAM power and an
activity of 0.1 on every net of the top, and the router's layer
resistance. The sign-off command takes the typical supply (0.7 V), the
simulated workload, each SRAM's Liberty power plus its estimate, and the
kit's resistance of every layer and cut.

Not met and not run
-------------------

The top's drop by the sign-off command stays over 2.0% on both rails with
the lanes counted. By the estimates above, no grid that keeps the M8
positions of the specification removes the 19 mV on the lanes' M5, and M9
cannot be made wider. Moving the M8 straps would change the lane's sources
and the plan, and would still leave about 7 mV on M5 with the model as it
is. The grid was therefore not changed further in this run.

Whether the command's model of a hardened block is right is not decided
here. The lane's drop by its own run, 0.476% on VSS, is close to its 0.5%.

The redrawn vias add about 4,500 V4.M5.AUX.2 markers at the top. One
full-width 216 nm cut under a whole strap would avoid them, with
a different cut area. That variant was not built. The lane's DRC was drawn
with only one seed besides the default one, and no draw covers every
window of either level. LVS, routing, grid and the other layout checks of
the sign-off were not run on these layouts.

Follow-up
---------

The lane's supply pins were then cut to windows at the top's M8 crossings,
so that the command feeds each lane there; the top's drop by the command
passed after that (run record Sign-off at 3d7248b).
