rxsync integration notes
========================

rxsync is delivered to the chip as one hard macro, ``rxsync``, of
478.872 x 206.280 um. It holds the four receive-chain partitions
``u_lane0`` to ``u_lane3`` (``rxsync_lane``, 108.648 x 112.320 um each) in a
row along its south edge, lane 0 in the west, and its own logic in a band
along the north edge. Signals route on M2 to M7, and M8 and M9 carry the
supply.
The M9 straps are the macro's supply pins, which the chip's grid feeds from
above. The function, the ports and the registers are given in the
specification and the interface (rxsync specification, all sections;
rxsync interface, all sections). This document gives what you need to
place, feed, clock, reset, test and time the macro in the chip.

This document describes release 1.6.1, which clocks the core at 1.25 GHz
(rxsync specification, Release 1.6: a 1.25 GHz speed grade). It holds the
statistics registers of release 1.2, the spare cells of release 1.3 and
the clock gates of release 1.5. The outline and the pins are those of
release 1.1. Release 1.5 stays the 1.1 GHz macro and is rebuilt from its
own commit (762dcad). The figures behind the views stand in the README
(rxsync, Targets).

Outline and pins
----------------

Every signal pin lies on the south or the north edge. East and west have
no pins, since neighbours abut there.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Contents
   * - south
     - 252
     - M5 for ``rx*``, M7 for the rest
     - the four sample streams, both clocks of the data path, the output
       stream and the sideband
   * - north
     - 132
     - M7
     - resets, APB clock and APB, scan enable, test mode and all 19 scan
       chains
   * - east, west
     - none
     -
     -
   * - over the die
     - 22 VDD and 22 VSS straps
     - M9
     - supply pins, 1.6 um wide, 21.6 um apart, VDD centred at
       x = 6.48 + 21.6 k um and VSS at x = 17.28 + 21.6 k um (k = 0 to 21),
       each from y = 1.071 to 205.209 um

Each ``rx*`` group stands right under its own lane, so the samples reach the
lane on a straight M5 wire. Place the front end's drivers south of those
spans, and the demodulator south of the centre span.

South edge
~~~~~~~~~~

West to east. Within every group the bits run from the valid to data bit 0
and upward, west to east, which is the front end's and the demodulator's
port order. Positions are pin centres on the routed top of the run at
2efc33f.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - x (um)
     - Layer
   * - chain 0 samples
     - ``rx0_valid``, ``rx0_data[0]`` to ``[23]``
     - 47.004 to 70.140
     - M5
   * - chain 1 samples
     - ``rx1_valid``, ``rx1_data[0]`` to ``[23]``
     - 167.532 to 190.668
     - M5
   * - clocks
     - ``clk_sample``, ``clk_core``
     - 192.976, 193.616
     - M7
   * - output stream
     - ``out_valid``, ``out_ready``, ``out_first``, ``out_last``,
       ``out_data[0]`` to ``[95]``
     - 194.192 to 255.056
     - M7
   * - sideband
     - ``sb_valid``, ``sb_ready``, ``sb_data[0]`` to ``[47]``
     - 255.632 to 285.776
     - M7
   * - chain 2 samples
     - ``rx2_valid``, ``rx2_data[0]`` to ``[23]``
     - 288.060 to 311.196
     - M5
   * - chain 3 samples
     - ``rx3_valid``, ``rx3_data[0]`` to ``[23]``
     - 408.588 to 431.724
     - M5

North edge
~~~~~~~~~~

West to east, all on M7. A lane's scan pins stand above that lane, so each
chain output reaches its pin over the lane itself.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - x (um)
   * - lane 0 chains
     - ``scan_in[3]`` to ``[6]``, ``scan_out[3]`` to ``[6]``
     - 107.984 to 110.800
   * - lane 1 chains
     - ``scan_in[7]`` to ``[10]``, ``scan_out[7]`` to ``[10]``
     - 228.560 to 231.312
   * - resets and APB
     - ``rst_core_n``, ``rst_sample_n``, ``pclk``, ``presetn``, ``psel``,
       ``penable``, ``pwrite``, ``paddr[0]`` to ``[11]``, ``pwdata[0]`` to
       ``[31]``, ``pstrb[0]`` to ``[3]``, ``pprot[0]`` to ``[2]``,
       ``prdata[0]`` to ``[31]``, ``pready``, ``pslverr``
     - 233.872 to 337.360
   * - test controls and the top's chains
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[2]``,
       ``scan_out[0]`` to ``[2]``
     - 338.512 to 346.512
   * - lane 2 chains
     - ``scan_in[11]`` to ``[14]``, ``scan_out[11]`` to ``[14]``
     - 349.072 to 351.824
   * - lane 3 chains
     - ``scan_in[15]`` to ``[18]``, ``scan_out[15]`` to ``[18]``
     - 469.584 to 472.400

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS. The chip's
grid must feed every M9 strap of the macro at points no more than 50 um
apart along the strap. The block's IR-drop analysis takes exactly those
points as its sources (four on each strap, at y = 26.071, 76.071, 126.071
and 176.071 um), so a sparser feed is outside what the block was analysed
for.

Static IR drop is shared between the levels, because their drops add. Of
the 2.5% allowed on each rail, each lane keeps 0.5%, measured from the
points where the top's M8 straps cross its M5 straps, and the top keeps
2.0%, measured from the M9 feed points to the lanes' M5 pins and the band's
rails. The 2.5% starts at the M9 feed points, so the chip's own grid above
them needs a budget of its own. Release 1.6.1 meets both shares: at
sign-off in run 55 the lane drops 0.39%, the top 0.92% on VDD and 0.64% on VSS.

The drop rests on the sign-off power of each lane and on the
specification's SRAM estimates: 4 mW for each 256x32 and 256x64 SRAM and
7 mW for each 256x128 (rxsync specification, Power).

Power at TT
~~~~~~~~~~~

Sign-off's power check at TT on each level's bench run ``workload``, at
1.25 GHz (run 55, release 1.6.1; runs/release_1.6.1.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Of which
   * - ``rxsync_lane``
     - 37.68 mW
     - SRAMs 27.66 mW (20.0 fixed estimates, the rest what the SRAM
       Liberty charges on the gated clock edges and leakage), flops
       4.19, logic 4.38, clock tree and gates 1.45; leakage
       0.72
   * - ``rxsync``, the block
     - 175.08 mW
     - four lanes at 37.68 mW each, the top's own 24.38 mW: SRAMs
       18.72 (18.0 fixed), flops 2.08, logic 1.18, clock tree
       and gates 2.40

The lane's figure comes from the lane bench, whose read start, angle and
configuration inputs change at random; in the chip they hold steady, so
a lane there draws a little less. The top's own power while it listens
to noise is 23.52 mW at 1.25 GHz and 23.24 mW with the core at 1.1 GHz
(run 54, whose layouts run 55 rebuilt byte for byte). The SRAM figures rest on the SRAM Liberty, which charges every
clock edge in full; a real SRAM draws less while disabled.

Every SRAM's clock passes its own clock gate, open only in the cycles of
an access (the ring's three banks in every cycle that may read the ring),
and many register groups are clocked through gates (rxsync
specification, Release 1.5: power recovery at 1.1 GHz). The hand-off
netlists hold the kit's ICG cells behind the ``clock_gate`` wrapper: 64 in
a lane (``*.u_gate.u_icg`` for the five SRAMs, ``*.u_partial_gate.u_icg``
for the multipliers) and 318 in the top's own logic. Each gate sits inside
the block's clock tree: the SDC views carry no generated clock for them,
the timing views include the gates' delay in the clock pins' arrival, and
the tools infer a clock-gating check on each ICG's enable from its
Liberty. Each gate opens in reset and while ``scan_en`` is high, so scan
shift and reset reach every gated flop and SRAM.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Drives
   * - core
     - ``clk_core``
     - 0.800 ns (1.25 GHz; 0.909 ns up to release 1.5)
     - 10 ns
     - all processing, every SRAM, the registers, the output and sideband
   * - sample
     - ``clk_sample``
     - 3.125 ns (320 MHz)
     - 10 ns
     - the write side of each lane's sample FIFO, the ``rx*`` inputs
   * - APB
     - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - the APB4 front end

The three clocks are asynchronous to each other in the functional mode.
Every crossing inside the block is synchronized, so you need no phase
relation and no skew bound between them. The block's constraints carry 30
ps of setup and 8 ps of hold uncertainty on every clock.

Each clock enters the macro with a tree that balances the lanes' registers
with the top's. The Liberty views give each clock pin's insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's tree
must allow for at the demodulator and front-end registers. At zero input
slew, the top's Liberty views give the following, read on the layouts of run 21
(release 1.1), not yet read again on release 1.3:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS, min to max (ps)
     - FF, min to max (ps)
   * - ``clk_core``
     - 331 to 417
     - 209 to 272
   * - ``clk_sample``
     - 329 to 367
     - 199 to 236
   * - ``pclk``
     - 52 to 63
     - 35 to 41

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. Read the budgets in the table below
against that point.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, functional mode
   * - ``rx*``
     - ``clk_sample``
     - 1.4 ns input delay
   * - ``out_*``, ``sb_*``
     - ``clk_core``
     - 400 ps input and output delay
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``,
       ``pprot``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 5 ns input and output delay
   * - ``rst_core_n``, ``rst_sample_n``, ``presetn``
     - ``pclk``
     - 400 ps, and at most 0.8 ns from pin to synchronizer
   * - scan ports
     - the clock of the chain
     - 400 ps
   * - every port, shift mode
     - every clock at 10 ns
     - 5 ns input and output delay

Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs load 4 fF in the
block's constraints.

Resets
------

Each domain has its own reset pin, active low and asynchronous to every
clock: ``rst_core_n``, ``rst_sample_n`` and ``presetn``. Each is
synchronized once inside the block. Hold each reset asserted for at least
16 cycles of its own clock, counted once that clock runs. The length
covers the synchronizer, the distribution stages to the lanes, the
handshake across the domain boundary and the open clock gates. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Minimum length
     - What the chip sees
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - ``out_valid`` and ``sb_valid`` low, ``rx*`` samples dropped, APB
       accesses end with ``pslverr``, every core register back at its
       reset value
   * - ``rst_sample_n``
     - 16 ``clk_sample`` cycles
     - the sample FIFOs flushed, a running stream ended with a sideband end
       word of reason flush, registers kept
   * - ``presetn``
     - 16 ``pclk`` cycles
     - an APB access in flight abandoned, a write that had already crossed
       completed whole or dropped, registers kept

The full outcome of each reset is given in the interface (rxsync
interface, Resets), with the cycles around each reset that you must allow
for: ``out_valid`` and ``sb_valid`` fall only at the third ``clk_core``
edge of a core reset, the first APB accesses after its release end with
``pslverr``, and samples of the first 16 ``clk_sample`` cycles after a core
or sample reset may be dropped.

Scan and test mode
------------------

The block has full scan in 19 chains, one clock each, with every clock gate
opened by ``scan_en``. Shift runs at 100 MHz on every clock. Hold
``test_mode`` at 0 in the functional mode. With ``test_mode`` at 1 each
reset synchronizer's output is replaced by its reset pin, so the resets are
controlled from the pins during test. The reset synchronizers are the only
flops without scan.

The scan flops have an inverting output, so each chain inverts at every
flop. Chain lengths below are those of release 1.3 (run 25), spare flops
included.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops
   * - 0, 1
     - top
     - ``clk_core``
     - 2,290 and 2,290
   * - 2
     - top
     - ``clk_sample``, then ``pclk``
     - 11 ``clk_sample`` flops, a lockup latch, then 88 ``pclk`` flops
   * - 3 + 4k, 4 + 4k, 5 + 4k (k = 0 to 3)
     - lane k
     - ``clk_core``
     - 1,504, 1,504 and 1,504
   * - 6 + 4k
     - lane k
     - ``clk_sample``
     - 431

Chain 2 crosses from ``clk_sample`` to ``pclk`` behind a lockup latch, so
drive both clocks from the same shift clock, in phase.

Spare cells
-----------

Both levels carry clusters of spare cells for a later change in metal and
vias alone (rxsync specification, Release 1.3: an ECO-ready base): 16
clusters in each lane and 44 in the top, 15 cells each. Every spare is an
instance of the hand-off netlists (``rxsync.v``, ``rxsync_pg.v``,
``rxsync_lane.v``, ``rxsync_lane_pg.v``) under the name
``spare_<cluster>_<cell>``, and ``rxsync.spares.txt`` and
``rxsync_lane.spares.txt`` in the hand-off folder give each one's master,
place (um) and orientation. In the chip a lane's spares sit under the
lane's instance, for example ``u_lane2/spare_core_r1_c3_nor2_0``.

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Pins
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``,
       ``inv_1``, ``aoi21``, ``oai21``, ``xnor2``, ``buf``, ``hold``
     - every input on the cluster's tie net ``spare_<cluster>_low`` or
       ``spare_<cluster>_high``, every output open
   * - ``flop_0``, ``flop_1`` (SDFHx1)
     - D on the low or the high tie, CLK on a ``clk_core`` leaf, SE on
       ``scan_en``, SI and QN in a ``clk_core`` chain
   * - ``tie_hi``, ``tie_lo``
     - drive the cluster's two tie nets

The lane's clusters are ``core_r<row>_c<column>``, a 4 x 4 grid from the
south-west. The top's are ``strip_c0`` to ``strip_c13`` along the port
registers above the lanes, ``west_*`` and ``below_*`` west of the SRAMs,
``east_*`` east of them, ``channel_r0_c0`` to ``channel_r3_c0`` in the
channel between lanes 1 and 2, and ``foot0_c0``, ``foot1_c0``, ``foot1_c1``,
``foot2_c0``, ``foot2_c1`` and ``foot3_c0`` in the rows under the lanes. The spare flops are scanned and timed like any other, and
with ``scan_en`` at 0 they hold their tied value.

Some wires of the top cross stretches that hold no logic, such as the
band between the SRAMs and the lanes, and their repeaters lie outside
every spare region: 316 buffers, inverters and delay cells, 20 of them
more than 20 um from a cluster (up to 86 um). A change on such a wire has
no spare within reach, and would need new cells.

Release 1.4 uses two of the top's spares, ``spare_below_r1_c0_nor2_0``
and ``spare_below_r1_c0_inv_0``, as logic of the control (rxsync
specification, Release 1.4: a metal-only fix on release 1.3). The other
658 spare cells of the top and every spare of the lanes remain, and
``below_r1_c0`` still holds an unused cell of every kind.

Views and constraints
---------------------

``make handoff`` writes every view of both levels into ``build/handoff/``,
with each level's spare record (``rxsync.spares.txt``,
``rxsync_lane.spares.txt``). The hand-off copies no list of used spares.
The list that the top's spare check reads is ``eco/spares_used.txt``,
which names no spare on this base. Release 1.4's views are rebuilt from
commit 56f405e, where ``make flush-handoff`` writes them into
``build/handoff_flush/`` with ``rxsync.spares_used.txt``, the list of the
two spares that its change used. Each view is checked against the routed
run that made it. The checks are listed in the flow guide (rxsync layout
flow, Hand-off views). The lane's views are needed only for timing across
the hierarchy and for the block's own rebuild.

.. list-table::
   :header-rows: 1

   * - Use in the chip
     - Top (``rxsync``)
     - Lane (``rxsync_lane``)
   * - placement and routing
     - ``rxsync.lef``
     -
   * - timing as a macro
     - ``rxsync_ss.lib``, ``rxsync_tt.lib``, ``rxsync_ff.lib``
     -
   * - layout merge
     - ``rxsync.gds``, which holds the lanes' layout as cells
     -
   * - simulation and timing across the hierarchy
     - ``rxsync.v``, ``rxsync_rc0.spef``
     - ``rxsync_lane.v``, ``rxsync_lane_rc0.spef``, read once for each of
       ``u_lane0`` to ``u_lane3``
   * - LVS and power-aware simulation
     - ``rxsync_pg.v``, with supplies, taps and fill
     - ``rxsync_lane_pg.v``
   * - the block's own constraints
     - ``rxsync.func.sdc``, ``rxsync.shift.sdc``
     - ``rxsync_lane.func.sdc``, ``rxsync_lane.shift.sdc``

Time the macro in the functional mode and in the shift mode. The SDC files
are the block's constraints as written from the routed layout, with each
port budget resolved against the register that marks the clock's mean
arrival at SS. The source constraints, which compute that register at each
corner, stay in the repository by level and mode. In release 1.6 the
functional SDC of both levels clocks ``clk_core`` at 0.800 ns and bounds
every crossing and reset pin to 800 ps, and the Liberty views are
characterized from the layout routed at that clock.

Inside the macro each lane boundary path between a top flop and a lane
flop has 770 ps at 0.800 ns. The lane's own constraints give the top 550
ps of it and keep 220 ps for the lane, from its pin to its first flop or
from its last flop to its pin. Use ``rxsync_lane.func.sdc`` only to time
a lane on its own, since the macro's views already contain both sides.
The top's capture registers of each lane output stand within 20 um of
the lane's pin, and the registers behind ``out_*`` and ``sb_*`` and in
front of ``out_ready`` and ``sb_ready`` within 20 um of the block's pins,
in the rows between the south edge and lanes 1 and 2 (rxsync
specification, Lane boundary and Demodulator ports).

Timing across the hierarchy with the netlists and SPEFs of both levels
read hold inside a lane a few ps worse than the lane's own timing, which
the lane's hold margin covers (rxsync layout flow, Stage margins).

Estimates behind the views
--------------------------

These views rest on estimates, and every figure derived from them is an
estimate too:

* The SRAMs have a typical Liberty view only. The constraints derate it
  by 10% at SS and FF, so every path through an SRAM, and every arc of the
  Liberty views that passes one, is an estimate.
* SRAM power is the specification's estimate (4 mW for each 256x32 or
  256x64, 7 mW for each 256x128), and the IR drop and power figures take
  it as given.
* The kit's extraction rules hold one model, so the SPEF is at nominal RC
  and serves the SS, TT and FF views alike. No minimum or maximum RC
  corner is available.
* The top's Liberty views time the lanes through the lanes' own Liberty
  views, not through their netlists.
