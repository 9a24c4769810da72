rxsync layout flow
==================

The flow takes one level of a block from RTL to a routed GDS and its
hand-off views. It is written as one Tcl script a stage, each stage reads
the database that the stage before it saved, and make runs the stages in
order. The scripts use OpenROAD's commands and variables only. The four
tools that run them, and the version of each, are named in the tool notes
(Tools, Steps), and every command line that names a tool lives in
``tools/tools.mk``.

rxsync is the first block through the flow. You bring up the next block by
copying the flow, writing the few files that describe your own design, and
fitting your own layer RC once your block routes. This guide gives what to
copy, what to set, and what each stage and check does.

Bringing up a block
-------------------

Copy the files that every block shares, and write the ones that describe
your design. A level is one hardened layout: a partition such as
``rxsync_lane``, or a top that holds partitions as blocks.

.. list-table::
   :header-rows: 1

   * - File
     - Copy or write
     - What it holds
   * - ``flow/tech.tcl``
     - copy
     - technology set-up, generated from the installed kit at build time
   * - ``flow/cells/*.txt``
     - copy, check the reasons below
     - cell lists
   * - ``flow/common.tcl``
     - copy
     - session set-up, constraint reading, wires, stage save and figures
   * - ``flow/scan_swap.tcl``, ``global_place.tcl``, ``scan_stitch.tcl``,
       ``place.tcl``, ``timing_mode.tcl``, ``cts.tcl``,
       ``global_route.tcl``, ``route.tcl``, ``gds.tcl``, ``abstract.tcl``,
       ``views.tcl``, ``picture.tcl``
     - copy
     - the stages from scan swap to the hand-off views
   * - ``flow/check_views.tcl``, ``tests/handoff/``
     - copy
     - the hand-off checks
   * - ``tools/``
     - copy
     - tool commands, synthesis script and equivalence job
   * - ``Makefile``
     - copy, rename the levels
     - stages, content keys and hand-off
   * - ``flow/LEVEL.tcl``
     - write
     - the level's settings (next section)
   * - ``flow/LEVEL.floorplan.tcl``, ``flow/LEVEL.power.tcl``
     - write
     - outline, macro and pin placement, power grid
   * - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - write
     - constraints of the functional and the shift mode
   * - ``flow/LEVEL.layer_rc.tcl``
     - generate
     - layer RC fitted to your own routed level (Layer RC)

The floorplan and power scripts are the design, so they are written for
each block. Use the rxsync scripts as a pattern: they find every object by
query, place macros and pins from settings, and stop when the netlist does
not hold what the floorplan expects.

Settings of a level
-------------------

``flow/LEVEL.tcl`` sets the variables below, and every stage sources it.
The values are those of the lane and the top.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Lane
     - Top
   * - ``top``, ``blocks``
     - module of the level, hardened levels inside it
     - ``rxsync_lane``, none
     - ``rxsync``, ``rxsync_lane``
   * - ``synth_effort``
     - synthesis effort
     - medium
     - medium
   * - ``signal_wire_layers``, ``clock_wire_layers``
     - layers whose RC the estimates take before routing
     - M3 M4, M4 M5
     - M4 M5, M6 M7
   * - ``signal_layers``, ``clock_layers``
     - routing layers
     - M2-M5, M4-M5
     - M2-M7, M4-M7
   * - ``utilization``, ``aspect_ratio``
     - starting utilization, or outline ratio at the top
     - 0.53
     - 2.4
   * - ``place_density``
     - global placement density
     - 0.55
     - 0.60
   * - ``port_buffer``
     - buffer put behind an input that meets logic
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx2_ASAP7_75t_L``
   * - ``scan_chains``, ``scan_guests``, ``lockup_latch``
     - chains by clock, clocks that lead another clock's chain
     - 3 on ``clk_core``, 1 on ``clk_sample``
     - 2 on ``clk_core``, 1 on ``pclk`` led by the ``clk_sample`` flops
   * - ``scan_enable_fanout``, ``scan_enable_buffer``,
       ``scan_enable_trunk_buffer``
     - trees of the constant test controls: leaf fanout, leaf and trunk
       buffers
     - 16, BUFx4, BUFx12f
     - 24, BUFx6f, BUFx12f
   * - ``constant_controls``, ``control_tree_span``,
       ``control_repeater_distance``
     - ports that get such a tree (constant by case analysis in both
       modes, so no repair sees their slew), the largest span of one
       buffer's loads, and the longest wire between trunk buffers, um
     - ``scan_en test_mode``, 120, 100
     - ``scan_en test_mode``, 120, 100
   * - ``clock_max_skew``, ``clock_max_slew``
     - clock tree bounds, ps
     - 30, 45
     - 45, 45 (30 until run 46)
   * - ``boundary_registers``, ``capture_band_height``,
       ``capture_margin``, ``capture_run``, ``port_run``
     - regions of the boundary registers over their pins (on or off),
       the band's height and the margin in um, pins a region
     - (top only)
     - 1, 5.4, 4.0, 24, 24
   * - ``setup_margin``, ``hold_margin``
     - repair margins after the tree, ps
     - 10, 10
     - 10, 10
   * - ``stage_margin``
     - largest fall of setup slack from the tree to global route, ps
     - 25
     - 25
   * - ``eco_hold_floor``
     - routed hold under which the ECO stage pads ends, ps
     - 5
     - 5

The floorplan and power variables (SRAM row, channels, halos, grids, strap
widths and pitches, pin layers) belong to your own floorplan and power
scripts. Keep each number that two levels share in one place. The top's
power script reads the lane's ``top_strap_offset`` and ``top_strap_pitch``
from the lane's settings and stops when its own M8 pitch differs, because
the lane is fed only where those straps cross it.

Stages and checkpoints
----------------------

Run ``make lane top handoff`` for rxsync. Each level runs the stages below
in order. Every stage saves its database (``STAGE.odb``), a DEF, a timing
report of every scene (``STAGE.timing.rpt``) and a figures file
(``STAGE.figures``: cells, areas, utilization, SLVT share and the worst
setup, total negative and hold slack of each mode and corner) in the
level's build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target (lane)
     - Script
     - Saves
   * - technology set-up
     - ``lane-tech``
     - ``flow/tech.tcl``
     - ``build/tech/``: kit.tcl, kit.mk, tracks.tcl, rc.tcl
   * - synthesis
     - ``lane-synth``
     - ``tools/synth.tcl``
     - ``synth.v``, hints and reference for equivalence
   * - floorplan
     - ``lane-floorplan``
     - ``flow/LEVEL.floorplan.tcl``
     - ``floorplan.odb``
   * - power grid
     - ``lane-power``
     - ``flow/LEVEL.power.tcl``
     - ``power.odb``
   * - scan swap
     - ``lane-scan``
     - ``flow/scan_swap.tcl``
     - ``scan.odb``
   * - global placement
     - ``lane-global-place``
     - ``flow/global_place.tcl``
     - ``global_place.odb``
   * - spare clusters
     - ``lane-spares``
     - ``flow/spares.tcl``
     - ``spares.odb``, the spare record ``spares.txt``
   * - scan stitch and scan-enable tree
     - ``lane-stitch``
     - ``flow/scan_stitch.tcl``
     - ``stitch.odb``, chain list in ``stitch.log``
   * - placement with repair, shift timing
     - ``lane-place``
     - ``flow/place.tcl``, ``flow/timing_mode.tcl``
     - ``place.odb``, ``place.v``
   * - clock tree and repair
     - ``lane-cts``
     - ``flow/cts.tcl``
     - ``cts.odb``
   * - global route and repair
     - ``lane-global-route``
     - ``flow/global_route.tcl``
     - ``global_route.odb``
   * - detailed route, repair, fill
     - ``lane-route``
     - ``flow/route.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.sdc``
   * - GDS
     - ``lane-route``
     - ``flow/gds.tcl``
     - ``final.gds``
   * - block views (LEF, Liberty at SS, TT and FF)
     - ``lane-views``
     - ``flow/abstract.tcl``
     - ``views/``
   * - hand-off views (SDC by mode, SPEF, netlist with supplies)
     - ``lane-views``
     - ``flow/views.tcl``
     - ``views/``
   * - hand-off and its checks
     - ``handoff``
     - see Hand-off views
     - ``build/handoff/``

The top's targets are the same with ``top-`` in front. The top's synthesis
and floorplan read the lane's LEF and SS Liberty, and its clock tree and
later stages read the lane's Liberty at each corner, so the lane must reach
its views first. The lane's equivalence to the RTL (``make lane-equiv``)
runs on ``place.v``, which is also what CI proves.

Spare cells
~~~~~~~~~~~

The spare stage inserts clusters of spare cells at the level's own top,
after global placement, so that a later change can be made in metal and
vias alone (rxsync specification, Release 1.3: an ECO-ready base). The
mix is the cell list ``flow/cells/spare.txt``, the regions and the reach
are the level's settings ``spare_regions`` and ``spare_reach``. For a new
block, take the regions from its first global or detailed placement: a
region is a box over placed logic, split into equal columns and rows, and
the reach sets the largest pitch. Run ``make lane-check-spares`` on the
placed layout (``lane-check-spares-place``) before routing, since a cell
outside every cluster's reach shows there first.

The stage records each spare's master, place and orientation in
``spares.txt``, and the spare check holds the final layout to it. Keep
spares out of any later step that removes or moves cells: detailed
placement leaves FIXED cells in place, and repair, resizing and fill leave
dont_touch cells alone, but a script of your own that deletes unloaded
cells or buffers would take the spares with it.

Release 1.2's functional ECO, which placed new cells on release 1.1's
routed top, stays in its own commit (7ff2a4f) as an example of a change
with new cells. A change after masks uses the spares alone, as the next
section describes.

Metal-only ECO
~~~~~~~~~~~~~~

A fix after masks rewires spare cells on the released routed layout and
routes only the nets that it touches. The ECO stage
(``flow/metal_eco.tcl``) runs on the routed top with ``make metal-eco``.
It reads a change file (``ECO_CHANGE``, no default) and the list of used
spares (``SPARES_USED``, by default ``eco/spares_used.txt``), copies the
routed top and the records of its earlier stages into
``build/rxsync_metal_eco`` (``METAL_ECO``), and writes the changed top
there, so the base's databases stay as make builds them. The stage is not
part of ``make signoff`` on a base.

Release 1.4 made the first such change on release 1.3 (rxsync
specification, Release 1.4: a metal-only fix on release 1.3). Release 1.5
took its flush term into the RTL, so its patches, change file and
sign-off configuration have left main. You rebuild release 1.4 from
commit 56f405e with ``make flush flush-handoff``, and its files there are
the pattern for the next change:

1. Choose the point. Find the net that carries the term to be changed, by
   evaluating candidate nets of the released netlist over the registers
   that feed them, and prefer a net whose driver and loads are local and
   that feeds nothing but the term. Read the routed slack through it at
   SS and FF. The path must keep the 45 ps detour of the spare plan plus
   each spare gate's delay at its routed load, and so must the new path
   from each signal that the term brings in. Take gates only from kinds
   that a cluster holds twice, from the nearest cluster.
2. Write the RTL change as a patch in ``eco/`` that says exactly what the
   gates do, so that the equivalence proof needs no argument about
   unreachable states, and the bench change as a second patch. Make
   applies both to copies under ``build/``, synthesizes the patched RTL
   for the equivalence proof, and leaves the released files as they are,
   so the release still rebuilds from the same commit.
3. List the change in a change file in ``eco/``: the spares, the released
   cells that it rewires with their masters, each connection in order,
   and the routing layers of the touched nets. Add the used spares to
   ``eco/spares_used.txt``. The stage refuses a change whose spares differ
   from the list, or whose cells no longer have the masters given.
4. Rehearse. Run the stage into another folder, for example
   ``make metal-eco ECO_CHANGE=eco/CHANGE.txt METAL_ECO=build/rxsync_rehearsal``,
   and time the result with sign-off's timing checks in the change's own
   configuration. The stage's report (``eco.rpt``) gives every touched
   net, every other net whose wire changed, the layers of each before and
   after, the slack at SS and FF, and the worst path through each spare
   input.
5. Freeze what the rehearsal left alone. The change's sign-off
   configuration keeps placement, clock tree, ports, pins, pin order,
   outline and the base layers, freezes every metal and via layer that no
   touched or rerouted net uses, and sets goals of no added, removed,
   resized or moved cell and a ceiling on rerouted nets. Set the touched
   nets' routing layers to the layers left free.
6. Run the stage in the build (``make metal-eco ECO_CHANGE=eco/CHANGE.txt``)
   and sign off the change with every project check of the top on the
   ECO'd layout.

Rank the candidate points by the layers that the change would rewrite as
well as by slack, because a metal-only change costs a mask for every metal
and via layer that it alters. The router removes each touched net's whole
wire, so the layers that a point costs include those of its present wire.
Read them in the released database, and prefer points whose nets run on
the lowest layers. In release 1.4 the tapped net ``_06475_`` ran on M5 and
M6, so the change rewrote M1 to M6 and V1 to V5. The rehearsal that put
the NOR2 on the OR3's ``metric_valid`` input instead kept every touched
wire on M1 to M4 and V1 to V3, with the worst path through the spares at
+289.2 ps against +155.7 ps. That point sits on a combiner register's
output and changes the register's fan-out, and the plan of release 1.4
kept the combiner's registers out of the change, so it was set aside.
Take an input fed straight from a register only where the plan of your
change allows registers of that unit to be rewired.

The stage reads the start database and its extraction, lifts dont_touch
from the cell and the nets of each edit and sets it again (the database
refuses to connect or disconnect a pin on a dont_touch net), removes the wires of every
net whose pins changed, and routes those nets with
``global_route -start_incremental`` and ``-end_incremental`` around the
edits, then ``detailed_route``. Antennas are cured with metal bridges and
without timing, since any other cure adds cells. A pin without a way in
(DRT-1231) on a net that was not touched stops the router: the stage
removes that net's wire too and routes again, three times at most, and
reports such nets as freed. It runs no repair, fill or placement, and it
stops on any router marker, wiring fault, antenna fault or changed cell.

The router may move neighbouring wires to make room, and the clock
trunks among them. Those nets count as rerouted, in the stage's report and
in sign-off's ``frozen`` figures. Lowering the design's top routing layer
on a routed database reroutes every net above it, so limit the touched
nets with their own routing layers instead.

The list of used spares, ``eco/spares_used.txt``, holds one ``cluster
cell master`` a line. The top's spare check (``make top-check-spares``,
part of ``make signoff``) reads it, holds each listed spare to connected
logic and every other spare to its ties, and counts a cluster complete
while it keeps an unused cell of every kind. Release 1.5 is a new base,
so the list holds only its header and every spare is held to its ties.
The check script stops on a list that names no spare, so make passes it
the list only when the list names one.

On an ECO'd top, ``make metal-eco-check-spares`` runs the check with the
list, and ``make metal-eco-check-spares-bad`` runs it again with the first
listed spare left off, where it must fail and name that spare. Both need
the ECO'd layout and a list that names a spare, so neither can run on
the base, and the used-list logic goes untested there. The spare check's
bad input that CI runs on the base, ``make check-spares-bad``, removes a
cluster and takes a spare flop out of its chain on the placed lane, and
reads no list. When a change lands, its list describes the ECO'd top, so
add both targets to ``make signoff`` and check the base top with
``SPARES_USED`` set empty.

Content keys
~~~~~~~~~~~~

Each stage has a key file (``STAGE.key``) beside its database. The key
holds the kit path, the version line of each tool and the SHA-256 sum of
every input of the stage: the database before it, its script, the level's
settings, the constraints, the cell lists, the layer RC and the generated
technology files. Make rebuilds the key on every call, but writes it only
when its content changes, so a stage runs again only when the content of
an input changed, whatever the file dates say. A new tool version runs
every stage again. Make prints ``key: FILE changed`` for each stage that
it is about to run.

To run one stage again with unchanged inputs, delete its key and make the
target of a later stage, for example::

    rm build/rxsync_lane/cts.key
    make lane-route

The clock tree then runs again, and the stages after it run when the
database that it writes differs from the last one. To start a level from
scratch, use ``make clean-lane`` or ``make clean-top``. Keep ``build/`` as
a link to a folder outside the checkout if you want results to survive a
fresh clone.

What the stages stop on
~~~~~~~~~~~~~~~~~~~~~~~

A stage that finds one of these conditions ends with an error, and make
stops before the next stage. Warnings of the tools do not stop the flow,
except where listed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Stops when
   * - technology set-up
     - a kit file is missing (technology LEF, cell LEF or GDS, a Liberty
       group of a corner, an SRAM view, the extraction rules, the via
       resistances), or the extraction rules have no table or the LEF no
       width for a metal
   * - every stage that reads an SDC
     - the timer reports a name that matches nothing (``not found``,
       ``does nothing``, ``matches nothing``), since an exception or budget
       that covers nothing is a silent hole
   * - floorplan (lane)
     - an SRAM of the row is missing from the netlist, or the netlist holds
       more SRAMs than the row, a port is missing, the placed pins do not
       cover every port, or two pins fall on one track
   * - floorplan (top)
     - the netlist holds other than four lanes, two output SRAMs, one
       metric-history SRAM and seven macros in all, a port is missing, or
       an edge has too few tracks for its pins
   * - power grid
     - a supply pin of any instance is left unconnected, or (top) the M8
       pitch differs from the pitch that the lane expects
   * - scan swap
     - ``scan_en`` drives nothing, or a scan flop of the scan map is not in
       the library
   * - scan stitch
     - a scan flop is on no chain clock, a chain would end on a
       synchronizer's first stage, a scan port is missing, or the chains
       do not hold every scan flop
   * - placement
     - ``check_setup`` reports any gap (unconstrained endpoints, missing
       clocks, loops), a block or SRAM is not fixed, turned, outside the
       core or overlapping another, a supply pin is open, the supply
       grid is broken (``check_power_grid``), or SLVT exceeds its share
       in ``flow/cells/vt.txt``
   * - clock tree
     - an SRAM finds no register leaf of its clock without inversion to
       hang on, or SLVT exceeds its share
   * - global route
     - the router's congestion report is missing from the log, any
       overflow remains, SLVT exceeds its share, or setup slack has fallen
       below the post-CTS figure by more than ``stage_margin``
   * - detailed route
     - the router's own check gives no count, or reports any marker or
       wiring fault (the database is saved first, so you can look at it)
   * - kit extraction (route, ECO, hand-off views)
     - OpenROAD stops on the DEF, or writes no SPEF
   * - GDS
     - a cell other than the SRAMs, whose kit views have no layout, has no
       layout
   * - hand-off views
     - the extraction rules hold no model

Beside the stages, ``make ci`` and ``make signoff`` run the project's own
checks (floorplan and scan targets, scan shift, Vt share and stage margin,
layer RC, flat timing, static IR drop, four-state simulation). Each of
them also has a target that feeds it a bad input and must fail, named
``*-bad`` in ``checks.mk``.

Technology set-up
-----------------

``make lane-tech`` runs ``tclsh flow/tech.tcl KIT build/tech`` on the
installed ASAP7 platform. The set-up only keeps, drops or tightens what the
kit gives. Nothing in it loosens a rule, so the kit's technology LEF, cell
views and decks apply as installed.

.. list-table::
   :header-rows: 1

   * - Item
     - Kept, dropped or tightened
     - Why
   * - technology LEF ``asap7_tech_1x_201209``
     - kept as installed
     - every spacing, width and via rule of the kit stays in force
   * - metals M1 to M9
     - kept, the Pad layer dropped
     - the top routes signals to M7 and power on M8 and M9 (rxsync
       specification, Levels), and no level reaches the Pad layer
   * - tracks
     - the kit's own ``make_tracks`` lines, for M1 to M9 only
     - pins and routes stay on the kit's grid
   * - cell flavours
     - LVT and SLVT kept, RVT and the SRAM-Vt cells dropped
     - the Vt policy takes LVT as the base and SLVT where timing needs it
       (rxsync specification, Vt policy)
   * - Liberty
     - the five groups (INVBUF, SIMPLE, AO, OA, SEQ) at SS, TT and FF, one
       release each, the oldest, as the kit's own flow reads it
     - one set of timing for synthesis, layout and sign-off
   * - SRAM views
     - ``fakeram7_256x32``, ``fakeram_256x64``, ``fakeram_256x128``, LEF and
       the one typical Liberty each
     - the kit has no slow or fast SRAM view, so the constraints derate the
       typical one by 10%
   * - layer resistance
     - taken from the extraction rules, for a wire of minimum width
     - the estimates then start from the same data as extraction, rather
       than from the kit's correlation of other designs
   * - layer capacitance
     - taken from the extraction rules for one neighbour at minimum
       spacing and one a free track away
     - that is the mean surrounding of a routed wire, and the fit to your
       own routes replaces it for the layers that carry wire (Layer RC)
   * - M2 pitch in the capacitance
     - 0.036 um, the inner pitch of the LEF58 pitch rule, not the 0.045 um
       rail pitch
     - signals route at the inner pitch, so the tighter pitch gives the
       right neighbour distance
   * - via resistance
     - V1 to V8 as the kit's ``setRC.tcl`` states them
     - extraction uses the same values, and no level reaches V9

The set-up writes ``kit.tcl`` (paths of every view, site, row height),
``kit.mk`` (the same for make), ``tracks.tcl`` and ``rc.tcl``. Every stage
sources ``kit.tcl`` and never names a kit file itself, so a new release of
the kit reaches the flow only through this script and the keys.

Cell lists
----------

``flow/cells/`` holds one list a purpose, one name or pattern a line. The
stages read them through ``cell_list``, synthesis reads the same files, and
every list is an input of each stage's key.

.. list-table::
   :header-rows: 1

   * - List
     - Cells
     - Reason
   * - ``dont_use.txt``
     - ``*xp33``, ``*xp25``, ``*xp2`` drives
     - the smallest drives have pins that the router reaches poorly
   * - ``dont_use.txt``
     - ``DFFHQx4``
     - it has Q only and no scan twin, so a register mapped to it could not
       join a chain. Synthesis maps to ``DFFHQN`` instead
   * - ``dont_use.txt``
     - ``DFFLQ*``, ``SDFL*``
     - falling-edge flops, which would need a lockup latch at every change
       of edge along a chain
   * - ``dont_use.txt``
     - ``DHL*``, ``DLL*``
     - latches. The one lockup latch of the top is put in by the stitch
       script itself, by name
   * - ``dont_use.txt``
     - ``ICGx2`` to ``ICGx8``
     - clock gates other than the one behind the ``clock_gate`` wrapper, so
       that the scan swap finds every gate's test enable on one master
   * - ``hold.txt``
     - ``HB1xp67`` to ``HB4xp67``, ``BUFx2``
     - the kit's four delay cells, the only drive in which they come, and
       the smallest buffer, for hold repair
   * - ``clock.txt``
     - ``BUFx4`` to ``BUFx16f``, ``CKINVDCx8`` to ``CKINVDCx16``, LVT
     - clock tree cells in the base Vt, so that the tree adds nothing to the
       SLVT share. BUFx4 and up hold the 45 ps clock slew bound
   * - ``icg.txt``
     - ``ICGx1_ASAP7_75t_L``
     - the integrated clock gate behind the ``clock_gate`` wrapper. Its SE
       pin is joined to ``scan_en`` by the scan swap
   * - ``scan_map.txt``
     - ``DFFHQNx1`` to ``x3`` and ``SDFHx1`` to ``x3``, LVT and SLVT
     - plain flop and scan flop of the same drive. Both have QN only and no
       asynchronous reset, so the swap keeps the data polarity and adds SE
       and SI. Every chain inverts at each flop
   * - ``tap.txt``
     - ``TAPCELL_ASAP7_75t_L``
     - well tap, also placed as the row end cap, 25 um apart
   * - ``fill.txt``
     - ``DECAPx10`` to ``DECAPx1``, ``FILLER``, ``FILLERxp5``, LVT and SLVT
     - decap first and filler last, largest first. The placer fills a gap
       with cells of its neighbours' Vt, so both flavours are listed
   * - ``vt.txt``
     - ``L`` base, share 1.00; ``SL`` fast, share 0.28
     - the Vt mix of the specification. Placement, the clock tree and
       global route stop above the SLVT share

A register that has no scan twin stays out of the chains. In rxsync those
are the reset synchronizers, which the specification keeps out of scan.

Layer RC
--------

Routed layouts are timed on the kit's extractor. ``flow/kit_extract.tcl``
runs OpenRCX in OpenROAD on the stage's DEF, with the kit's rules and via
resistances, and the layout session reads the SPEF before and after the
constraints, as sign-off does (the port budgets' reference register is
chosen when the constraints are read). The layout tool's own extraction
splits wires into 50-ohm pieces and read up to 11 ps less wire delay on a
long clock net of the top than OpenRCX, which hid hold misses into the
lanes (run record: Hold into the lanes, slew on the test controls, and
layer RC on the kit's extraction). Keep this for a new block: judge every
routed figure on the extractor that sign-off uses.

Before routing, the flow estimates wire resistance and capacitance from
``set_layer_rc`` values: first the kit-derived ``rc.tcl``, then, where it
exists, ``flow/LEVEL.layer_rc.tcl`` fitted to the level's own routes. The
target is that, on the routed level, the estimate of each layer's R and C
lies within 8% of extraction, and the delay of the 200 worst setup paths
within 5%. ``flow/check_rc.tcl`` measures both.

Fit your own block's values once it routes cleanly:

1. Route the level to ``final.odb`` with the kit-derived values.
2. Run ``make -f checks.mk fit-layer-rc``. It routes three seeded draws
   of the flow (seeds 2, 3 and 4, each in ``build/draws/``), reads each
   draw's kit extraction (OpenRCX), and fits by least squares over every
   routed signal net's extracted totals (the sum of its resistors and its
   D_NET capacitance). Resistance is fitted per micron of each layer and
   per cut. Capacitance is fitted per micron of each layer alone, because
   the estimate charges no via capacitance, and each net's error is taken
   relative to its whole load (wire and pins), because a stage's delay
   error follows that ratio. A plain fit in fF lets long nets on strong
   drivers set the values, and on rxsync's top it left two paths of short
   nets on weak drivers 5.35% short of extraction. The target rewrites
   ``flow/LEVEL.layer_rc.tcl``, marked as generated, when a layer moves by
   more than 5% from the file; otherwise the file stays.
   Add your levels to the target's list first.
3. Run the target again until the files stay (the draws are routed with
   the file in force, so a new file changes them); rxsync took two rounds.
   Commit the files with the commit and run that they came from.
4. Route the main build and run ``make -f checks.mk lane-check-rc`` (or
   the top's), which judges the estimate on that route, which the fit has
   never seen, against its kit extraction.

The fit needs at least 100 routed signal nets, and it only judges and
writes layers that carry at least 1% of the signal wire (and 20,000 um
over the draws). A thinner layer gives no fit worth keeping and moves no
path. Extraction keeps no layer of each net's pieces, so the per-layer
values are a fit and not a measurement, and a single route's own fit
spreads: on rxsync's top, the draws of round two read M5 at 0.1339 to
0.1431 fF/um, and the main route 0.1414, 6.6% above the fitted 0.1320.
Capacitance per micron also depends on crowding, by about a factor of two
between a wire in a dense logic band and one over a block, which one
value per layer cannot follow; the fit by load puts the error where it
moves the least delay.

These layers keep the kit-derived values:

* M1, which carries the cells' own pins and the supply rails but no
  signal routes,
* every layer above a level's signal layers (M6 to M9 in the lane, M8 and
  M9 at the top), which carry supply straps or nothing, and
* any routed layer under 1% of the wire.

The measured layer RC and path figures of rxsync stand in the correlation
record among the run records. Take figures from there, with the run and
commit that each names.

Stage margins
-------------

Each repair works to a margin, so that the next stage's movement does not
take the slack below zero.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
     - Stop
   * - placement
     - no timing repair, only slew, capacitance and fanout
     -
     -
   * - clock tree
     - ``setup_margin``, 10 ps
     - ``hold_margin``, 10 ps, missed ends only, keeping ``setup_margin``
     -
   * - global route
     - 10 ps
     - 10 ps, missed ends only
     - setup more than ``stage_margin`` (25 ps) below the post-CTS figure
   * - detailed route
     - 0 ps
     - 10 ps, missed ends only
     -
   * - ECO
     - 0 ps, only when an end misses on the kit's extraction
     - 10 ps on the ends below it, once the worst hold on the kit's
       extraction lies under ``eco_hold_floor`` (5 ps)
     - after three rounds, each re-extracted

The routed target is that each level's worst setup slack at SS lies within
25 ps of its post-CTS figure. ``make lane-check-targets`` and ``make
top-check-targets`` hold the routed level to it, and global route stops
early when it has already fallen further.

Derive your own margins from your block's runs as follows:

* Setup: read the worst setup slack at SS in ``cts.figures``,
  ``global_route.figures`` and ``final.figures`` of each run, and in the
  sign-off report. The setup margin at the tree and at global route must
  cover the largest fall seen from that stage to sign-off. The routed
  stage repairs to 0, since its figure is already on extracted wires.
* Hold: compare the routed hold at FF, in both modes, with the sign-off
  reading and with flat timing across the hierarchy. The hold margin must
  cover the largest shortfall. In rxsync it covers two effects: sign-off
  picks the reference register of the port budgets at each corner alone,
  and flat timing reads hold inside a lane a few ps worse than the lane
  alone.
* Repair only ends that miss the hold margin. Padding every end near it
  took hundreds of buffers on the shift paths of rxsync.

The main build of run 21 gave these stage figures (ps, SS setup and FF
hold, functional mode; routed figures on the kit's extraction, hold after
the ECO stage):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, post-CTS
     - Setup, global route
     - Setup, routed
     - Hold FF, post-CTS
     - Hold FF, routed
   * - lane
     - +9.9
     - +21.7
     - +24.1
     - +8.1
     - +8.7
   * - top
     - +58.3
     - +53.0
     - +56.6
     - +9.5
     - +10.1

Over the main build and three seeded draws, setup at SS moved from the
tree to the routed layout by +5.4 to +14.2 ps on the lane and by -2.8 to
+5.2 ps on the top. Hold at FF held on the lanes, but on the top routing
took it up to 15 ps below the tree's repaired 10 ps (to -5.4 ps on one
draw). The ECO stage, on the kit's extraction, pads every end below the
hold margin once the worst routed hold lies under ``eco_hold_floor``
(5 ps), which took the top to 10.1 ps on three of the four routes with 54
to 70 hold buffers. The floor is there because flat timing read hold
across the lane edge 4.4 ps below the top's own figure. The full table,
with the sign-off readings, is in the correlation record.

Path classes
------------

Before you change a block for a faster clock, sort its endpoints by unit
and by kind of path, since a deep path is fixed in the RTL, a long wire in
the floorplan or the placement, and only the rest by sizing and Vt.
``flow/path_classes.tcl`` loads a saved stage as the flow times it and
lists every setup endpoint of ``clk_core`` in the functional mode at SS
whose worst slack lies below a margin, with its worst path::

    make -f checks.mk lane-path-classes CLASS_STAGE=cts CLASS_MARGIN_PS=50
    make -f checks.mk top-path-classes CLASS_STAGE=place

``CLASS_STAGE`` is ``place``, ``cts``, ``global_route`` or ``final``, and
``CLASS_MARGIN_PS`` is 0 unless you set it, which lists the failing
endpoints. Set ``LANE``, ``TOP_DIR`` and ``TECH`` to read another build.
The top is timed with the lane's views, which must lie in the lane's
``views/`` folder beside the top's. The report goes to
``build/checks/paths/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.STAGE.MARGINps.tsv``
     - every endpoint below the margin with its class, startpoint, launching
       clock, slack, depth, logic depth, data and wire delay, wire share
       and SLVT share
   * - ``LEVEL.STAGE.MARGINps.classes.txt``
     - each class with its count, its worst slack and the figures of its
       worst path, or a line that says that no endpoint lies below the
       margin
   * - ``LEVEL.STAGE.gates.tsv``, ``LEVEL.STAGE.gates.txt``
     - every clock gate with the worst setup slack at its enable, the
       startpoint and depth of that path, and whether the enable comes
       straight from a register

Depth counts the cells between the launching register, SRAM, lane or
port and the endpoint, buffers and inverters included, and logic depth
counts them without buffers and inverters. The data path is timed from the
launching clock pin, or from a port's arrival, and its wire share counts
only the delay from each driver to its loads, so the delay that a long
wire adds to its driver is counted as cell delay. The SLVT share is taken
over the cells of the depth.

The classes come from ``flow/path_classes.txt``, an ordered list of name
patterns on the launching clock, the startpoint and the endpoint, in which
the first match wins. SRAM pins and clock gate enables come first, so that
they are counted as such whatever drives them. An endpoint that no rule
matches stops the report with its name, and you must then add a rule
(``make -f checks.mk path-classes-bad`` shows the stop on a table without
the multiplier class). Every endpoint of the top has a rule. In the lane,
the ring buffer's position registers, the core side of the sample FIFO and
the delay registers of the angle inputs have none, so a margin of about
140 ps or more stops the report on release 1.5's RTL at 0.800 ns.

An enable counts as straight from a register when it is driven by a
register, an SRAM or a lane through buffers and inverters alone, or by one
two-input cell whose inputs come that way from a register and from a
register with ``reset`` or ``rst`` in its name. That cell is the OR with
reset of the ``clock_gate`` wrapper, which the synthesis often maps as a
NAND of the two registers' inverted outputs.

Closing a faster clock
----------------------

Release 1.6 took rxsync from 0.909 to 0.800 ns with this procedure. Use it
for your block's own speed grade.

1. Change the period in every place that holds it: both levels' SDC
   (``create_clock`` and every ``set_max_delay`` of one core period), the
   design descriptions ``design.json`` and ``designs/*.json``, which set
   the period of sign-off's bench, and the budgets derived from it in the
   specification. The project's checks read the period from
   ``design.json``.
2. Run the unchanged RTL through the whole flow at the new period and keep
   that build. Sort its endpoints after placement and after the tree
   (Path classes), and write down for each failing class its worst slack,
   count, depth and wire share, and the gate report.
3. Decide each class's fix before you change anything. A class whose depth
   is the cause gets an RTL change, but only where the schedule has room:
   check every register that lives exactly one frame and every SRAM's read
   and write cycles before you add a stage. A class whose wire is the
   cause gets a floorplan, pin or placement change. Whatever remains goes
   to sizing and Vt, which the flow's repairs do, under the SLVT cap of
   ``flow/cells/vt.txt``.
4. Judge each change at placement or after the tree, and route only with
   timing nearly met. Each RTL commit names the class and slack behind it.
5. Watch the SLVT share at every stage. Synthesis picks the Vt mix, and a
   small RTL change can move its share by several points. For run 39 a
   first form of the ring change gave 28.9% after synthesis and 29.5% at
   placement, which stopped the stage at the cap. The form that was kept
   gave 29.5% after synthesis and 20.9% after the timing-driven global
   placement, which resizes cells as it places them.
6. Measure power, IR drop, flat timing and the stage margins again, since
   the clock raises the dynamic power, and judge any figure that was fixed
   at the old clock (the top's idle power) at the old clock too.
7. Put the boundary registers where the budgets assume them, and measure
   what it costs. Timing-driven placement places a register for its worst
   path, not at its port: rxsync's top had capture registers up to 269.1
   um from their lane pins and its demodulator registers up to 148.2 um
   from their pins, though every path met (run 41). The top's global
   placement holds them in regions over their pins
   (``flow/boundary_regions.tcl``, with ``boundary_registers``,
   ``capture_band_height``, ``capture_margin``, ``capture_run`` and
   ``port_run`` in ``flow/rxsync.tcl``), and the floorplan check holds
   each within 20 um of its pin. Give each run of pins its own box, and
   let neighbouring boxes meet half way: with overlapping boxes the
   legalizer gave the shared sites to one region and stopped 349 sites
   short (DPL-0036). Moving registers moves the logic behind them, so
   check the spare reach again (rxsync's west grid and its clusters under
   lanes 1 and 2 needed a column more each). Measure idle power too: under
   a skew bound of 30 ps the tree builder, which keeps about 52 ps back
   for legalizing and routing (CTS-0911 in the tree stage's log), balanced
   the moved registers with 91 to 105 buffers above its leaves instead of
   51, and the top's idle power rose above its bound in four forms (runs
   42 to 45). A bound of 45 ps brought it to 82 buffers and the idle power
   under its bound (run 46), with setup, hold, clock slew and port skew
   still met at sign-off (rxsync specification, Boundary registers and
   idle power). A region keeps every other cell out, the tree's buffers
   and the port registers' clock gates too, so the tree stage removes the
   demodulator's regions before it builds and sets each gate whose every
   register is a port register at their centroid. Before that, one group
   of seven out_data registers was clocked through a gate 49 um away and a
   buffer at the region's far edge, 52.8 ps from the port registers' mean
   against sign-off's port skew of 40 ps (run 51). The lanes' capture
   regions stay: opening them as well moved the placement enough to leave
   one of the top's 200 worst paths 7.23% off extraction (run 53).

For rxsync the unchanged RTL met 0.800 ns after the tree at both levels
(run 38): the lane at +22.6 ps with 27.1% SLVT, the top at +23.1 ps. Two
classes failed after placement, the lane's cross-correlator sum (-53.1
ps, depth 13) and the top's output markers (-36.2 ps, depth 13), and
repair after the tree closed both. The only RTL change was the ring banks'
clock gates, whose enable ran 11 cells deep (rxsync specification, Release
1.6: a 1.25 GHz speed grade).

Power analysis and recovery
---------------------------

Power is judged by sign-off's ``power`` check at the kit's typical
corner, on each level's run named ``workload`` with no window, at the
signed-off period. The check gives internal, switching and leakage power,
clock, sequential, combinational and macro power, and the figure of every
instance in ``power/instances.tsv``. An SRAM counts with the
specification's estimate plus what its Liberty charges: 1.345 pJ on every
edge of its clock whatever the chip enable does, and 0.13 mW of leakage,
about 3.1 mW a macro at 1.1 GHz and 3.5 mW at 1.25 GHz. At the top, each lane counts with the
``power_mw`` of the lane's own run in ``build/signoff/rxsync_lane``, so
sign off the lane before you judge the top. If that report is missing,
the check counts each lane at 0 mW and says so only in a note (``the
power of rxsync_lane ... is only what Liberty and power.macro_mw state``):
run 33's top came out at 25.2 mW that way. The check also ignores a lane
run whose inputs do not hold the lane's GDS, such as a run of the power
check alone, so a lane run that the top is to count must include the
``lvs`` check. It may take such a run from another folder under
``build/signoff`` whatever its core period. An idle run at 0.800 ns, whose
``build/signoff/rxsync_lane`` held a run of the power check alone, counted
the lanes at 34.63 mW, the figure of a lane run at 0.909 ns in
``build/signoff/rxsync_lane_1g1``. Keep lane runs at another period out of
that folder. ``make top-power-breakdown`` fails when the top's run names
no figure for the lanes, counts them at 0 mW, or counts another figure
than the lane's own report gives.

Measure before you change anything. Both breakdown targets and the idle
run are part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Gives
   * - ``make lane-power-breakdown``, ``make top-power-breakdown``
     - the level's sign-off run in ``build/signoff/LEVEL`` (report, power
       table and activity) and its ``final.odb``
     - ``build/checks/power/LEVEL.breakdown.txt``: power by unit and by
       kind (clock tree, flops, logic, SRAM), each SRAM's ``ce_in`` duty
       and clock rate, the clock gates of each unit with their enable duty
       and the registers behind them, the share of flops behind a gate,
       and each SRAM clock pin's power with what gating would leave
   * - ``make power-breakdown-bad``
     - copies of the lane's run with the power table cut within a line and
       after 20,000 lines
     - the breakdown must fail on both and say why
   * - ``make top-power-breakdown-bad``
     - a copy of the top's run with the lanes taken out of its notes and
       figures, as the power check writes it when it finds no lane report
     - the breakdown must fail and say that the lanes count at 0 mW
   * - ``make idle-power``
     - ``signoff/rxsync_idle.toml``, the top bench's ``noise`` run with a
       window of 2,500 to 25,500 ns
     - the top's own idle-listening power, the run's ``power_mw`` less four
       times the lane's, both runs at one core period
   * - ``make idle-power-1g1``
     - copies of both levels' functional SDCs, design descriptions and
       configurations with the core clock at 0.909 ns, in
       ``build/clock_1g1/``; the lane's LVS and power checks and the idle
       run at that period, in ``build/clock_1g1/runs/``
     - the top's own idle-listening power at release 1.5's clock, which
       must not exceed release 1.5's 23.42 mW
   * - ``make idle-power-bad``
     - the idle run of ``make idle-power-1g1`` with the lane's run at the
       signed-off period
     - the idle figure must fail on the two core periods

The breakdown gives each instance to a unit by its name. Cells with
generated names go to the units whose registers their logic feeds, shared
where they feed several, a clock gate goes with the flops behind it, and
cells that the flow inserted (spares, hold buffers, repeaters, scan
buffers) stand apart. Partitions count at their own run's power and the
SRAM estimates as fixed. In the lane, the boundary registers that the lane
bench drives with random values and the chip holds steady (read start,
angle, configuration) have lines of their own, because a saving there is
the bench's and not the chip's. The script stops when the power table and
the layout differ in an instance or a master, when the table does not sum
to the report's figures, or when the activity lacks a pin that it reads.

The power check takes its window as times, not as samples, so work them
out from the bench and the case. rxsync's noise samples run from 835.7 to
25,843.7 ns. The window opens 532 samples later, once the
autocorrelator's delay line and the 256-entry histories hold noise alone,
and closes 110 samples before the end, with no register access inside it.
Record the top's own idle power before and after each change. It has no
bound but must not rise. When a release changes the core clock, compare it
at the old period. ``flow/core_period.py`` writes copies of the SDCs,
design descriptions and sign-off configurations with only the core period
changed, and with it the bounds of one core period on crossings and reset
pins. The bench takes its period from the design description and the power
check from the SDC, and the check's ``period/clk_core`` item states both.
Each lane in such a run must count with the lane's own run at the same
period, so the copy of the top's configuration names that run as the
lane's report.
Lane idle power is not measured, because the lane bench has no idle run.

Take the levers in this order, and skip any that the breakdown shows to
be small:

1. SRAM clock gating. The Liberty charges every edge, so a macro whose
   chip enable is set in few cycles spends most of its clock power for
   nothing, and the breakdown's last table estimates the saving. Each SRAM
   wrapper clocks its macro through the ``clock_gate`` wrapper with the
   chip enable as the gate's enable, and an assertion in the wrapper
   checks that the macro is clocked at every edge of an access. A real
   SRAM draws less while disabled than its Liberty charges, so state in
   the record that the saving in silicon is smaller. On rxsync's routed
   lane, whose ring banks are enabled in about 10% of cycles and whose
   autocorrelator SRAMs in 58%, this took the lane from 45.85 to 35.34 mW (run 30).
2. Flop clock gating. Put a register that loads once a frame or less
   behind a clock gate whose enable is its consumer's own valid or step
   register, such as ``step_delayed[2]`` for the autocorrelator's
   multiplier or a lane's valid strobe for the top's gathered words.
   Never take an enable from deep logic, because the gate's clock arrives
   earlier than the flops' and leaves the enable less time than a D
   input. An enable that the consumer already uses also turns a mutant
   that holds the gate open into a plain extra clock, which the
   equivalence proof may settle; sign-off builds its mutants without the
   RTL's assertions, so an unsettled one survives. In rxsync's top
   ``--seed 2`` draw of run 36, ``scan_en`` inverted at an SRAM's gate
   survived, and the testbench document argues it. On rxsync's lane this took 35.34 to 34.54 mW (run 32).
3. Units stopped by phase. Stop a unit only where the judged workload
   leaves it idle. A unit that the workload keeps busy saves nothing in
   the judged figure, and a new pin that a locked bench does not drive
   stays untested. Configuration registers take writes in every phase, so
   a stop covers data-path registers only. rxsync stops only the top's
   CORDIC, whose stages are clocked on a request.
4. Clock tree. The tree stage builds through the gates with the level's
   ``clock_max_slew`` and ``clock_max_skew``. Keep each gate near the
   flops that it feeds, and add no buffering beyond what those bounds
   need.
5. Leakage. Measure it at TT before you use this lever. rxsync's lane
   leaks 0.70 of its 45.85 mW in release 1.4 (run 29), 0.64 mW of it in the five SRAMs' Liberty,
   so LVT swaps and downsizing had about 0.05 mW to recover and were not
   used.

Judge each lever on a routed layout with the power check alone, written
to a folder of your own so that the runs that the top and the breakdown
targets read stay as they are::

    signoff run signoff/rxsync_lane.toml --only power --out build/signoff/lane_trial

Run ``flow/power_breakdown.py`` on that folder as ``power.mk`` does. Keep a
lever only for a saving that such a run shows, never for one estimated
from the breakdown.

The tree builder would take an SRAM's clock gate for a leaf and balance
it, and it puts SRAMs on a macro tree of their own that clocks them far
ahead of the flops around them. ``flow/cts.tcl`` therefore takes each
gated SRAM off the tree together with its gate before the tree is built,
and stops when such a gate drives anything but its SRAM. Once the register
tree stands, it hangs both on it: the buffer ``sram_clkbuf`` at the mouth
of the SRAM's pin channel drives the wire and the clock pin, the gate
stands beside that buffer, and the gate takes its feed one level higher
than an ungated SRAM's buffer, so that gate, buffer and wire replace the
levels that they skip.

Hand-off views
--------------

``make handoff`` writes both levels' views from their final runs into
``build/handoff/`` and checks each one against that run. A level counts as
handed off only when its ``LEVEL.checked`` and ``LEVEL.equiv.ok`` stamps
are written. A failed check stops make and leaves the views of that level
in the folder unchecked, so do not take them from a run that failed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - GDS
     - ``LEVEL.gds``
     - GDS stage, cells and the lanes kept as instances
   * - LEF
     - ``LEVEL.lef``
     - block view stage, from ``final.odb``
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - block view stage, one session a corner, from ``final.odb``
   * - netlist without taps and fill
     - ``LEVEL.v``
     - detailed route stage
   * - netlist with taps, fill and supply connections
     - ``LEVEL_pg.v``
     - hand-off view stage
   * - SPEF
     - ``LEVEL_rc0.spef``
     - hand-off view stage, one file for each model of the kit's extraction
       rules
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - hand-off view stage, each mode's constraints as they stand on the
       built tree

ASAP7's extraction rules hold a single model, so each level has one SPEF,
``LEVEL_rc0.spef``, at nominal RC. It serves all three Liberty corners.
The written SDCs resolve each port budget against the register that the
slow corner picks as the clock's mean arrival.

These checks run on every hand-off, for each level:

.. list-table::
   :header-rows: 1

   * - Check
     - Holds the view to
     - Corners
   * - GDS
     - one top cell named after the level, the routed DEF's die outline,
       and the DEF's instance count for every master. Every master but the
       SRAMs has a layout
     -
   * - LEF
     - the DEF's die size, and every pin's name, direction, use, layer and
       shapes equal to the routed DEF's pins. The LEF written again from
       ``final.odb`` is the same, byte for byte
     - SS session
   * - Liberty
     - library and cell name of the corner, the kit's voltage and
       temperature at that corner, every pin and direction of the routed
       DEF. The view written again from ``final.odb`` in a session of its
       own is the same, byte for byte
     - SS, TT, FF
   * - netlists
     - cell counts by master equal to the routed database, without taps
       and fill in ``LEVEL.v`` and with all of them in ``LEVEL_pg.v``, and
       a VDD connection on every instance of ``LEVEL_pg.v``
     - SS session
   * - SDC and SPEF
     - one SPEF for each model of the rules, named after the level. Read
       on ``final.odb``, every driver on a routed net is annotated, and the
       worst setup and hold slack of each mode equals, to 0.1 ps, that of
       the source constraints with the database's own extraction, timed in
       a session of one corner. At FF only paths between registers count,
       because the handed-off SDC holds the port budgets as they stand at
       SS. The flow's stage figures are no reference here: they come from
       a session with both corners, and their hold slack read 6 ps better
       at SS and 2.5 ps better at FF on the lane at 663a5ed
     - timing at SS and FF, annotation at all three
   * - equivalence
     - ``LEVEL.v`` proved equal to the RTL with ``scan_en`` held at 0, the
       lanes compared at their pins at the top
     -

``make handoff-bad`` runs each check on a copy of the lane's views with
one file wrong, and fails unless each check fails on it:

.. list-table::
   :header-rows: 1

   * - Case
     - Wrong file
     - Miss that it must give
   * - ``handoff-bad-lef``
     - pin ``rx_data[5]`` moved by one M5 track
     - LEF pins, LEF source
   * - ``handoff-bad-liberty``
     - SS Liberty written from the post-CTS database
     - Liberty source
   * - ``handoff-bad-sdc``
     - functional SDC in place of the shift SDC
     - SDC and SPEF, shift setup
   * - ``handoff-bad-spef``
     - SPEF without its first net
     - SPEF annotation
   * - ``handoff-bad-netlist``
     - each netlist in place of the other
     - netlist, both files
   * - ``handoff-bad-gds``
     - the lane's GDS as the top's
     - top cell
   * - ``handoff-bad-equiv``
     - one inverter of the lane netlist turned into a buffer
     - the proof finds the difference

All seven cases failed as they must at 2efc33f, and again at 663a5ed. The checks do not judge
what the sign-off command judges (timing at every corner, DRC, LVS, IR
drop), and they hold the views to the routed database, not to the
specification.
