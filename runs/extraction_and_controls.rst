Hold into the lanes, slew on the test controls, and layer RC on the kit's extraction
=====================================================================================

Runs 15 to 19 close the two sign-off failures of the top at 3d7248b
(runs/final_signoff.rst) and refit the layer RC. Runs 15 to 18 were made
with ``make lane top THREADS=8`` and checked with ``signoff run ... --only
slack,electrical``; their figures are from those runs. Run 19 is the
whole flow at the default thread count (4), given a whole sign-off
(runs/release_1.0.rst).

Hold at FF into the lanes
-------------------------

Sign-off at 3d7248b read -4.6 ps of hold at FF on 7 paths from the
``rx*_data`` ports into the lanes; the flow read +10.1 ps, both in its
session of both corners and in a session of FF alone.

The path of ``rx0_data[18]`` into ``u_lane0`` was timed in a session of FF
alone, first with the flow's own extraction, then with sign-off's SPEF
(``parasitics/FF.spef`` of the sign-off run), on the same database and
constraints:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Wire delay to ``clkbuf_3_0__f_port_net3740/A``
     - Capture clock at ``u_lane0/clk_sample``
     - Hold slack
   * - layout tool's extraction
     - 20.0 ps
     - 126.1 ps
     - +10.5 ps
   * - sign-off's SPEF, read after the constraints
     - 31.2 ps
     - 141.1 ps
     - -2.1 ps
   * - sign-off's SPEF, read before and after the constraints
     - 31.2 ps
     - 141.1 ps
     - -5.2 ps

The net ``clknet_2_0_0_port_net3740`` carries 2.5 kohm and 46 to 48 fF in
both extractions, so the totals agree; the networks do not. The layout
tool's extractor splits the wire into pieces of 50 ohm (55 resistors);
OpenRCX, which sign-off runs with the kit's rules, keeps 14, one of them
1,200 ohm, and its network gives 11 ps more wire delay. The remaining
3.1 ps came from reading the SPEF after the constraints: the port budgets
follow the mean clock arrival, whose reference register is chosen when
the constraints are read. Sign-off reads the SPEF before and after them.

Fix (b24833c): ``flow/kit_extract.tcl`` extracts each routed DEF in
OpenROAD with the kit's rules and the kit's via resistances, and every
routed figure of the flow is timed on that SPEF, read before and after the
constraints: the route and ECO stages (the ECO stage re-extracts after
each of up to three rounds), the lanes' and top's timing views, the hand-
off SPEF and reference timing, the stage table and ``check_rc``. The
layout tool's extraction remains only inside the router's own repair at
the route stage.

After the fix, the top's hold at FF read +1.3 ps in the flow and +1.35 ps
at sign-off on the same layout (run 15).

Slew on the test controls
-------------------------

Sign-off at 3d7248b found 43 pins over the 0.32 ns slew limit at SS, up
to 0.48 ns. All of them were on nets driven by HB1xp67 cells or inverter
pairs named ``rebuffer*``, under the scan-enable tree's leaves and under
``test_mode``. They are absent in the scan stage's database and present
after global placement: the timing-driven global placement put them
there, and the scan stitch removed only ``BUF*`` cells before building the
tree, so the chains stayed below it. Both nets are constant by case
analysis in both modes, so no later repair sees their slew.

Fix (d1e449f):

- global placement keeps the nets of ``scan_en`` and ``test_mode`` as
  they are (dont_touch);
- the stitch removes buffers, hold buffers and inverter pairs from both
  nets and builds a tree for each, split by fanout and by a span of
  120 um, with a repeater every 100 um above the leaves;
- the trunk buffers are fixed after one legalization.

Run 16, without the last step, gave 1.06 ns at the top: placement pulled
the ``test_mode`` root 100 um towards the port and left one wire of
491 um. With the trunks fixed (run 17), the top's electrical check passed
at every corner and mode, and so did slack (setup +49.9 ps, hold
+5.7 ps at sign-off; the flow read +49.3 and +5.7 ps).

Layer RC on the kit's extraction
--------------------------------

``check_rc`` and ``make -f checks.mk fit-layer-rc`` now take each net's
total resistance (the sum of its resistors) and capacitance (the D_NET
total) from the kit's SPEF. Judged on the kit's SPEF with the old files,
the lane missed M2 C by 21.8% and M5 by 10.6%, the top M2 by 21.8%, M3 by
16.6% and M5 by 9.3%, with all paths within 3.2% (run 15).

The fit was made on the three draws of the flow (seeds 2, 3 and 4), never
on the main route that it is judged on. First round, on draws routed with
the old files: lane M2 moved 19.1%, top M2 20.0%; both files rewritten.
Second round, on draws routed with the new files: largest moves 3.3%
(lane M4) and 4.9% (top M6), within the 5% tolerance, so the files stayed
(35b4830).

Judged on the main route at 35b4830 (run 18):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst layer
     - 200 paths
     - Verdict
   * - lane
     - M4 C +4.6%
     - mean +0.71%, all within 2%
     - pass
   * - top
     - M5 C -10.1%
     - mean -0.53%, one at -8.57%
     - miss

The top's main route reads M5 at 0.1245 fF/um, outside the draws' own
spread (0.1129 to 0.1199): the fit holds the draws, not this route. The
path at -8.57% runs from ``u_out_align_fifo.read_pending`` to
``out_data[35]``; its last three nets, driven by an AOI322xp5, an
INVxp67 and an OAI22xp5, extract at 4.0, 6.6 and 6.6 fF against 2.3, 4.1
and 3.5 fF estimated, so the estimate misses local capacitance on weak
drivers rather than a layer's average. This is the third well-founded
attempt on the top's layer RC (a fit on the main route, a fit on three
draws, and this fit against sign-off's extractor); the item stays in
``signoff/pending`` with its best figure. Run 19's figures are in
runs/release_1.0.rst.

Stage margin
------------

With the routed figures on the kit's extraction, the top's stage margin
is 5.7 ps (66.9 ps after the tree, 61.2 ps routed) and the lane's 7.0 ps
at 35b4830 (run 18). The pending row ``top_stage_margin`` is
removed.

On the way to run 19
--------------------

- The whole sign-off of the lane on the first layouts at the default
  thread count failed ``electrical``: ``scan_out[3]`` met logic with no
  buffer between, since the chain's last flop also drove an INVxp67 on
  the same QN after placement had moved. ``flow/place.tcl`` now puts a
  port buffer between any output and the logic that shares its net
  (1 output in the lane, 20 APB read-data outputs at the top).
- The next top layout failed ``structure`` (19 combinational loops and 19
  nets with fighting drivers) on those 20 outputs: the driver's net had
  kept the port's name, which the netlist and the SPEF then spelled two
  ways. The port's net now keeps the name (29265b3).
- ``make check-flat`` read -1.5 ps of hold at FF on ``scan_in[1]`` into the
  top's reset stage. With the source SDC in the flat session, the port
  budgets' reference register came from the mean arrival over every
  register, the lanes' included: a lane flop 52 ps earlier at FF than the
  top's own reference. The check now times the flat design with the top's
  hand-off SDC, whose budgets are resolved on the routed top as sign-off
  times it, and reads each SPEF for each corner on its own.

Run 19
------

The layouts of 29265b3 at the default thread count gave SIGNOFF PASS at
both levels (lane 28 checks, top 29), recorded with ``--record``. Flow
and sign-off agree within 0.1 ps: lane setup +28.2 / +28.3 ps and hold
+9.4 / +9.5 ps, top setup +18.7 / +18.6 ps and hold +2.1 / +2.1 ps. The
lane's layer RC check passes (worst layer 5.6%, paths within 1.08%), so
the pending row ``lane_layer_rc`` is removed; the top's misses on 2 of
200 paths (runs/correlation.rst).
