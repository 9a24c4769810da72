First whole sign-off of both levels
===================================

Each level was taken to GDS by the flow and given one whole ``signoff run``.
The lane's layout was built from the scripts committed in 03649b8 (before
that commit), on the RTL of 572e06d. The top's layout was built on the
routed lane's views from the working tree after f2656bf, with flow changes
that were committed later. The full reports are excerpted in
``runs/signoff/rxsync_lane_first.txt`` and ``runs/signoff/rxsync_first.txt``.

Lane
----

24 checks passed, among them slack (+41.4 ps setup at SS, +4.7 ps hold at
FF), gatesim, equivalence, LVS, DRC, routing and IR drop (0.44% against the
lane's 0.5%, with feed points only where the top's M8 straps cross the
lane's M5 straps). Four failed::

    FAIL  structure    fail unread_input: test_mode
    FAIL  crossings    396 crossings with no [[crossing]] entry
    FAIL  mutants      13 of 30 caught (0 others proved equivalent, 1 set aside)
    ERROR record       runs/signoff.csv has no row for rxsync_lane

The crossings are the sample FIFO's Gray pointers, overflow level and
write-side reset, which are now listed as synchronizers, and its words,
which the core reads on the top's sample step and which are listed with
that reason. ``test_mode`` is a scan port that the lane does not use. The
mutant shortfall came from testing the lane only through the top, where a
fault in one lane moves the combined results by too little. A bench of the
lane on its own was written; its run ``resets`` then failed on the RTL (a
REF write in the first core cycle after ``core_reset`` was lost), and the
input flops now clear on the reset pin. With that, a copy reached 28 of 30.

Top
---

22 checks passed, among them slack (+43.2 ps setup, +0.5 ps hold), LVS,
routing, gatesim and the RTL proof. Failed::

    FAIL  structure    latch: scan_lockup_2; unread_input: paddr[0], paddr[1], penable, pprot
    FAIL  crossings    95 crossings with no [[crossing]] entry
    ERROR power, ir    power.macro_mw: fakeram7_256x32 must be a macro of the layout
    FAIL  drc          M4.W.3: 1612 markers; M6.W.2: 711 markers
    FAIL  levels       rxsync_lane: build/signoff/lane_decks/report.json says PARTIAL
    OPEN  mutants      25 of 30 caught over all modules, 20 of 20 in control logic

The structure and crossing entries now stand in ``signoff/rxsync.toml``
with their reasons, and both checks pass on the same layout. The power and
IR checks stop because the locked macro power names the 256x32 SRAM, which
stands only inside the lanes; the project's own IR check of the top stands
in (``make top-check-ir``) and gives 1.67% on VDD and 2.25% on VSS against
2.0%. The M6.W.2 markers are the M6 pads of the via stacks from M5 to M8,
which spanned the whole 1.6 um M8 strap; the stacks are now limited in
rows. ``levels`` needs a whole passing run of the lane.

Not run in these passes: the project's layer RC and flat timing checks on
the final layouts, and a run with ``--record``.
