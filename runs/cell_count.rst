Cell count of the top
=====================

Run 7 (139917c) placed 129,245 cells against the requirements' estimate of
about 113,000. The lane was at its size (23,654), but the top held 34,629
cells of its own against 17,000 estimated.

Diagnosis
---------

The top grew by 8,338 cells in the global-route stage alone. The router's
repair log of that stage reads::

   [INFO RSZ-9972] Found 7718 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 3193 instances.
   [INFO RSZ-0038] Inserted 8138 buffers in 7224 nets.

The rule behind it is none of slew, capacitance, fanout or wire length
(one slew and 299 long-wire repairs in the same call). It is the router's
crosstalk cure for nets that route into or over a hardened block, which
buffers such nets against switching neighbours. Placement and the clock
tree did not see it, because until global routing the nets have no layers:
the placement estimate counts 72 nets into the lanes, while after global
routing the top's nets between the band and the south edge run over the
lanes on M6 and M7. No limit of the specification asks for crosstalk
margins, and sign-off does not analyse crosstalk, so the cure is turned off
at the top through the tool layer (see tools/README.rst, Router hooks).

Without those upsized drivers, the global-route slack fell to 29.5 ps
against 61.6 ps after the tree, which the stage's own gate stopped. The
tree's estimate was within 1.8 ps of the global routes on average over the
292 worst ends (root mean square 7.5 ps), but one comparator chain in
``u_mrc_combine`` (``sum_r[0]`` to ``m1_power_ok``) lost 59 ps to detours
on its 2 to 4.5 fF nets, with 6 ps of clock skew on top. The global-route
stage now repairs setup up to the tree's figure less half the stage margin
(49.1 ps here), so the routed slack stays within the margin.

Result
------

Runs at afbb33d, flow only, slow corner figures of the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top cells, run 7
     - Top cells, afbb33d
     - Setup slack afbb33d (ps)
   * - synthesis
     - 21,011
     - 21,011
     -
   * - global placement
     - 24,457
     - 22,961
     - -141.0 (ideal clocks)
   * - placement
     - 24,869
     - 23,290
     - +32.6
   * - clock tree
     - 26,042
     - 24,765
     - +61.6
   * - global route
     - 34,383
     - 24,972
     - +76.4
   * - routed, after the ECO stage
     - 34,629
     - 25,012
     - +74.6

The block then holds 4 x 23,654 + 25,012 = 119,628 placed cells. The top's
own figure is above the planning estimate of 17,000 because every register
is kept, timing-driven placement buffers for slew and fanout, and the scan
shift paths take about 1,000 hold buffers. The specification's Sizing
section states 25,000 as the top's planned figure. Crosstalk is not
analysed at either level, by the flow or by sign-off; that is listed as a
weakness.
