Layer RC of the top's M6
========================

The routed top at 139917c missed the layer RC target (``make -f checks.mk
top-check-rc``)::

    check_rc: M6        57872  21.7%   11.88   11.88   0.0%  0.1600  0.1407  13.7%
    check_rc: MISS  layer M6 capacitance: estimate 13.7% from extraction, limit 8%
    check_rc:    -5.94%   1053.5   990.9  u_sync_regs.cfg_wdata[26]$_DFFE_PP_/QN -> u_lane0/cfg_wdata[26]
    check_rc: MISS  1 of 200 paths beyond 5%, worst 5.94%

The same fitted file gave 3.0% on M6 and 1.80% on the worst path on the
route of 15937f9, which differs only in the lane views. The fit had been
made on one route and was then judged on the next.

Diagnosis
---------

The top routes about 58,000 um of signal wire on M6, a fifth of its wire.
``make -f checks.mk top-wire-report`` splits it by region and fits the
capacitance of each region apart:

.. list-table::
   :header-rows: 1

   * - M6 on the route of
     - 15937f9
     - 139917c
   * - wire, all
     - 60,282 um
     - 57,872 um
   * - over the lanes
     - 6,423 um (10.7%), 0.104 fF/um
     - 8,488 um (14.7%), 0.106 fF/um
   * - over the SRAMs
     - 17,589 um (29.2%), 0.150 fF/um
     - 14,403 um (24.9%), 0.127 fF/um
   * - in the channels
     - 855 um (1.4%)
     - 807 um (1.4%)
   * - elsewhere in the core
     - 35,414 um (58.7%), 0.174 fF/um
     - 34,174 um (59.1%), 0.167 fF/um
   * - wire over the SRAMs with another net on the next track
     - 56.8%
     - 45.6%
   * - layer fit of check_rc
     - 0.1554 fF/um
     - 0.1407 fF/um

Three things move the layer's figure from one route to the next:

* The top has no M6 straps. M6 over the lanes sees only the top's own
  metal (the via stacks from M5 to M8 and a few other wires), while in the
  band it lies over the M5 straps and the dense M4 and M5 signal wire. Its
  capacitance there is 60% higher than over the lanes, so the share of M6
  that the router puts over the lanes moves the layer's average.
* Over the output SRAMs M6 carries the 128-bit buses to and from the
  output FIFO, on a quarter to a third of the tracks. The more of it runs
  on adjacent tracks, the higher its coupling (0.127 against 0.150 fF/um).
* check_rc fits vias as columns of their own, and every M6 piece brings
  V5 and V6 cuts. The fit gives a V5 cut 0.21 to 0.27 fF, far more than a
  cut's own capacitance, so part of M6's capacitance moves between the
  layer and its vias from route to route.

The worst path is one of the broadcast buses from the register file to
lane 0 (``cfg_wdata``, ``cfg_addr``, ``ctrl_*``). Their nets run as a
bundle over 200 um, partly over lane 0 on M6 and M7, at 0.18 to 0.27 fF/um
against the layers' 0.11 to 0.15, so no layer value fits them. The same
nets come out 4% too fast or too slow from route to route.

Fix
---

The fit is no longer made on the route that it is judged on. ``make -f
checks.mk fit-layer-rc`` builds three more draws of the whole flow with
placement seeds 2, 3 and 4 (``FLOW_SEED``, passed to global placement),
writes each draw's nets with their extracted totals from check_rc, and
pools them in one fit per level. Each fitted layer rests on at least
55,000 um of wire, and the file names the draws, the wire of each and the
layer RC file that they were routed with. Layers M1, M8 and M9 carry no
signal wire and keep the kit's values. The main build's final route is
judged on its own, since no draw is the main build.

Results
-------

The routes below are each level's final route of the main build, judged
by ``make -f checks.mk lane-check-rc top-check-rc``. Path figures rest on
the typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Fit and judged route
     - Top, worst layer
     - Top, worst of 200 paths
     - Lane, worst layer
     - Lane, worst of 200 paths
   * - one route, judged on the route of 15937f9
     - 6.5% (M3 C)
     - 1.80%
     - 3.6% (M4 C)
     - 1.17%
   * - the same fit, judged on the route of 139917c
     - 13.7% (M6 C)
     - 5.94%
     - 5.3% (M4 C)
     - 0.83%
   * - three draws with the kit's layer RC, route of 08bd584
     - 11.2% (M5 C)
     - 4.93%
     - 7.3% (M2 C)
     - 1.35%
   * - three draws of the flow, route of 88b7d45
     - 10.5% (M7 C)
     - 3.20%
     - 5.3% (M4 C)
     - 2.52%

M6 now lies within 2.8% of extraction (0.1454 fitted against 0.1414), and
both levels meet the path target. The top still misses on M7, whose
capacitance over the lanes rose to 0.128 fF/um on this route, against 0.102
to 0.111 before, with 29% of that wire beside another net against 19%::

    check_rc: M7        21486   7.7%   12.51   12.51   0.0%  0.1059  0.1184 -10.5%
    check_rc: MISS  layer M7 capacitance: estimate -10.5% from extraction, limit 8%

The three draws put M7 at 0.099 to 0.110 fF/um, and M5 at 0.116 to 0.133.
One value per layer can't hold every route of the top within 8% while the
upper layers' share over the lanes and their bundling move this much from
route to route. Narrowing that spread needs a change to the routing of
the broadcast buses (spacing, or a fixed layer and corridor for them),
which is outside the layer RC fit. The miss stays listed.

What failed on the way
----------------------

The first fit took its draws with the kit's layer RC, so that it would not
depend on its own last result. Those draws carried 28,200 to 29,600 top
cells against 34,800 in the main build, and the main route made with their
fit missed on M5 (11.2%, 0.1341 fF/um extracted against 0.1191 fitted), so
the draws now run the flow as the main build does. Since each draw is
routed with the fitted file in force, refitting moves the draws, and three
rounds moved the top's worst layer by 7.2%, 3.2% and 4.5%. A fitted file
now stays as it is unless a layer moves by more than 5%, which is the fit's
own uncertainty over three draws.

Draw 3 of the second round stopped at global route, where its setup slack
lay 34 ps below the figure after the tree. Seeded draws now go on to the
detailed route and report the miss, so that the stage table sees where
their slack ends. The main build still stops there.

Not checked: the top's extraction sees no lane metal under its wires, and
this record does not compare it with the sign-off command's extraction.
