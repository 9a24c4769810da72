Timing ECO stage
================

The flow ends with a scripted ECO stage on the routed database
(``flow/eco.tcl``, ``make lane-eco top-eco``), so that the last misses of an
otherwise closed run are mended on that database and not by running earlier
stages again. The route stage now saves ``route.odb``, and the ECO stage
writes the final layout, netlist, SPEF and SDC from it.

The stage times the routed layout on extracted wires in both modes at SS
and FF. Only where an end misses setup or hold, it takes the fill out,
repairs setup to zero slack and hold to the flow's hold margin on the ends
that miss, legalizes the new and resized cells, routes the changed nets
incrementally, fills again and extracts. It always writes ``eco.rpt`` with
the slack before and after and every added, resized and removed cell, and
it stops on router markers or wiring faults like the route stage.

Check on a missed clock
-----------------------

``make eco-repair`` runs the stage on a copy of the routed lane against a
core clock of 880 ps in place of 909 ps, which the lane misses. It must see
setup missed before, cells changed, and setup met after. At afbb33d::

    rxsync_lane ECO: setup -9.4 ps to 0.1 ps, hold 10.1 ps to 10.1 ps
    added 0, resized 30, removed 0
    eco-repair: PASS, the ECO stage repaired the missed setup

On the design's own clock
-------------------------

On the routed layouts of both levels every end meets setup and hold, so
the stage changes nothing and says so. At 3d7248b (flow only)::

    rxsync_lane ECO: setup 23.3 ps to 23.3 ps, hold 10.0 ps to 10.0 ps
    added 0, resized 0, removed 0
    rxsync ECO: setup 73.0 ps to 73.0 ps, hold 10.0 ps to 10.0 ps
    added 0, resized 0, removed 0

The stage times with the flow's session of both corners. Its hold figures
can differ from sign-off's, which times one corner at a time (see the flow
guide, Hand-off views): on the lane at 663a5ed the worst hold at FF read
10.1 ps there and 7.6 ps with one corner loaded. A hold miss that only
sign-off sees would therefore not reach this stage. Functional ECOs (a
changed netlist with a frozen database) are not scripted.
