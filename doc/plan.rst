rxsync specification
====================

rxsync is the L-STF/L-LTF synchronizer of a four-chain Wi-Fi 7 client
receiver with 320 MHz channels. It finds the start of a legacy preamble,
estimates timing and carrier frequency offset (CFO) on the L-STF, refines both
on the L-LTF, and streams time-aligned, derotated samples of all four chains
to the demodulator. It is built on ASAP7 for 1.25 GHz at SS, 0.63 V, 100 C.

The ports and registers that you see from outside are specified in the
interface document (Interface, all sections). This document gives the
function, the numbers behind it, the floorplan and the clocking.

Levels
------

Each receive chain has its own hardened partition, ``rxsync_lane``, placed
four times as ``u_lane0`` to ``u_lane3``. The top level, ``rxsync``, combines
the chains, decides timing and CFO, and drives the output.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Own cells (estimate)
     - SRAMs
     - Routing layers
   * - ``rxsync_lane``
     - 4
     - 24,000
     - 5
     - M1 to M5
   * - ``rxsync``
     - 1
     - 17,000 (25,000 after routing, see Sizing)
     - 3
     - signals to M7, power on M8 and M9

The block holds about 113,000 placed cells and 23 SRAMs. The cross-correlator
length ``XCORR_TAPS`` in ``rxsync_pkg`` is the sizing parameter (48 to 96). It
is set once after the first synthesis (see Sizing). Throughput does not
depend on it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Contents
   * - core
     - ``clk_core``
     - 0.800 ns
     - 10 ns
     - all processing, every SRAM, the register file
   * - sample
     - ``clk_sample``
     - 3.125 ns
     - 10 ns
     - write side of each lane's sample FIFO
   * - APB
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB4 front end

The three clocks are asynchronous to each other. Every crossing is a
synchronizer, a Gray-coded pointer or a request and acknowledge pair, and is
bounded in the constraints by ``set_max_delay -ignore_clock_latency`` of
0.8 ns with ``set_false_path -hold``. No clock groups and no multicycle
paths are used. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every
clock, with 5% OCV derates, early and late, on cells and nets.

Resets
------

Each domain has its own reset pin: ``rst_core_n``, ``rst_sample_n`` and
``presetn``, all active low and asynchronous to every clock. Each is
synchronized once, in the top, by a reset synchronizer (the only flops
without scan). From there each reset is distributed as a registered
synchronous reset through the same number of flop stages to every lane, so
that all four lanes leave reset on the same edge. Functional flops have a
synchronous reset or none, because the kit's scan flop has no asynchronous
reset. In ``test_mode`` each synchronizer output is replaced by its reset pin.

A clock gate is open while its domain is in reset, so every gated flop sees
the reset edges. In the constraints each reset pin is bounded by a maximum
delay of one core period into its synchronizer, and its 400 ps port budget
counts from ``pclk``, because the core tree's latency, which is balanced to
the lanes', would leave little of the budget on ``clk_core``. The outcome of each reset alone, and its minimum length, are
given in the interface document (Interface, Resets).

Data flow
---------

Samples arrive at 320 MS/s on each chain, with the four ``rx*_valid``
asserted in the same ``clk_sample`` cycles. Each lane writes them into its own
sample FIFO. The core works in frames of three core cycles (366.7 MHz). The
top's frame sequencer counts the frames and broadcasts them to the lanes, so
the lanes run in lock-step.

Sample steps
  A frame carries a sample step when every lane reports at least three
  samples in its FIFO. The threshold covers the four cycles between a lane's
  level and the step that it causes. In a sample step each lane pops one
  sample r(n), so sample n is processed in the same cycles in every lane.

Read-out steps
  A frame also carries a read-out step whenever the ring holds unread samples
  of the current stream and the output FIFO has room, whether or not a
  sample arrived. Read-out therefore runs at one sample per frame, faster
  than arrival, and the backlog that builds up during the decision drains.
  The newest stepped sample is kept back until a stop or the stream's
  STREAM_LEN end takes it as the stream's last word. While the input pauses,
  every other stepped sample is read out, and a stop or an ENABLE clear
  always finds a sample to end the stream with. The lanes' rings serve the
  newest samples from their bypasses: the even sample that waits for its
  odd partner, and the odd half of the last word read.

Flush
  An overflow of any lane's sample FIFO flushes all four lanes, returns the
  control to search and sets a status bit. A sample reset does the same.

Frame schedule and SRAM accesses
--------------------------------

Every SRAM is single-ported and has at most two accesses in a frame, in
different cycles.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Accesses in a frame
   * - lane delay line
     - ``fakeram7_256x32``
     - read r(n-256), then write r(n), at address n mod 256
   * - lane power and product history
     - ``fakeram_256x64``
     - read the entry of n-256, then write that of n, at address n mod 256
   * - lane ring, three banks
     - ``fakeram_256x64``
     - one write every second sample step, one read every second read-out
       step or every second sample of the fine-CFO window
   * - top metric history
     - ``fakeram_256x64``
     - write the entry of n; during the backward search, one read a frame
   * - top output FIFO, two banks
     - ``fakeram_256x128``
     - one write a frame into one bank, one read a frame from either bank

After a flush, a fill counter in each lane forces both the delayed sample and
the history term to zero until 256 samples have been written, so stale or
unknown SRAM contents never enter the sums. The top's metric history is only
read at entries written since the flush, and the ring is only read at
samples written since the flush.

Algorithm
---------

All samples are 12-bit two's complement I and Q. The text below gives the
quantities at the lane boundary exactly. The reference model (model/) follows
it in floating point except where a width is stated, and the testbench judges
the results with the tolerances given in Verification.

Autocorrelation (lane)
  For each sample n, d(n) = r(n-256) from the delay line (zero while the fill
  counter is below 256). The product is c(n) = r(n) conj(d(n)), with
  c_I = r_I d_I + r_Q d_Q and c_Q = r_Q d_I - r_I d_Q (25 bits), and the
  power is e(n) = r_I^2 + r_Q^2 (24 bits, unsigned). The stored terms are
  c_I and c_Q shifted right by 5 (20 bits each, arithmetic) and e (24 bits),
  one 64-bit history word. The running sums add the stored terms of n and
  subtract those of n-256 read from the history (zero while the fill counter
  is below 256), so the sums never drift: P is 28 bits signed per component
  and R 32 bits unsigned. The lane presents P_I and P_Q bits 27 to 4 and R
  bits 31 to 8 (24 bits each).

Plateau and coarse timing (top)
  The top sums the four lanes' presented values: Pc = sum P, Rc = sum R.
  Presented P counts in units of 2^9 and presented R in units of 2^8, so the
  normalized metric ``|P|^2 / R^2`` equals ``4 |Pc|^2 / Rc^2``. The sample n
  is in the plateau when Rc(n) >= MIN_POWER and
  ``1024 |Pc(n)|^2 >= THRESH_PLATEAU Rc(n)^2``, computed with at least 16
  significant bits of each term. For every sample the history stores Pc (26
  bits a component) and the result of the same test with THRESH_EDGE in
  place of THRESH_PLATEAU, taken with the THRESH_EDGE in force when the
  entry is written. After at least 512 plateau samples in a row, the first
  sample below the plateau test is the fall. The control then reads the
  history backward from fall - 1 down to fall - 255, one entry a frame with
  the history writes held, and takes as the edge E the latest sample that
  passed the edge test. The fall itself is no candidate. If none passed,
  the control returns to search. In the L-STF the metric falls as
  ``(1 - j/256)^2`` for j samples after its end,
  so E lies a few samples after the true end at the default THRESH_EDGE of
  230 (3 to 6 samples at 25 dB in the model). The plateau metric is about
  ``(SNR / (SNR + 1))^2``, 0.83 at 10 dB, so THRESH_EDGE must be set below
  the plateau metric of the lowest SNR in use. The default suits 15 dB and
  above, and 160 serves down to 10 dB.

Coarse CFO (top)
  The coarse angle is the angle of Pc(E), by the CORDIC, as a 16-bit
  fraction of a turn. It is the CFO phase over 256 samples.

Cross-correlation and fine timing (lane and top)
  The reference is ``XCORR_TAPS`` sign-quantized samples of the L-LTF symbol,
  from the offset REF_OFFSET into the symbol. Tap t holds two bits, the signs
  of I and Q of the reference sample (bit set means negative), so that
  c_t = (+-1) + j(+-1). Each lane computes
  X(n) = sum over t of r(n - XCORR_TAPS + 1 + t) conj(c_t), in full
  precision, and its power ``|X|^2`` shifted right by 14 and saturated to
  24 bits. The top sums the four powers. The expected peak lies at
  T1 + REF_OFFSET + XCORR_TAPS - 1, where T1 is the first sample of the
  first long symbol, and about E + 499 + REF_OFFSET + XCORR_TAPS - 1 from
  the coarse edge. The search window is centred at
  C = E + 512 - 13 + REF_OFFSET + XCORR_TAPS - 1 with a half-width of
  WINDOW samples (default 64), so it holds the 2 WINDOW + 1 samples from
  C - WINDOW to C + WINDOW. The peak tracker compares and captures the
  combined power and its sample index in one cycle, the first of equal
  largest powers wins, and the peak is confirmed when the window closes.
  The decided T1 is the peak index less REF_OFFSET + XCORR_TAPS - 1.

  The window must close before the fine-CFO window opens at T1 + 1024.
  With 32 samples allowed for the decision after the window's last sample,
  this holds wherever the peak falls in the window while
  REF_OFFSET + XCORR_TAPS - 1 + 2 WINDOW stays below 992 (893 at the
  reset values). For a peak at the window centre,
  REF_OFFSET + XCORR_TAPS - 1 + WINDOW must stay below 992. Beyond that
  the start may be decided on a partial fine sum, and start and theta are
  undefined.

Fine CFO (lane and top)
  Over the first 384 samples of the second long symbol (T2 = T1 + 1024),
  each lane sums r(n) conj(r(n-1024)), reading r(n-1024) from the ring, in
  34 bits per component, and presents bits 33 to 10. The top sums the four
  lanes, takes the angle by the CORDIC (16-bit fraction of a turn, the CFO
  phase over 1,024 samples) and unwraps it against four times the coarse
  angle: the result theta is the fine angle plus the whole number of turns
  that brings it nearest to four times the coarse angle (18 bits signed).
  The phase advance per sample is theta / 1024 turns.

Start and derotation (top and lane)
  The first output sample is T1 - BACKOFF. Output sample m (from 0) of each
  chain is r(T1 - BACKOFF + m) multiplied by exp(-j phi(m)), with
  phi(m) = m theta / 1024 turns. The NCO keeps phi in 26 bits of a turn and
  the CORDIC rotates its top 16 bits into cos and sin (12 bits, 1.0 is
  2047). phi(0) is zero, because a constant phase is taken up by the
  demodulator's channel estimate, so the first sample needs no rotation.
  Each lane computes y_I = r_I cos + r_Q sin and y_Q = r_Q cos - r_I sin,
  rounds to 12 bits and saturates.

CORDIC arithmetic (top)
  Both uses of the CORDIC run 16 iterations on x and y of 30 bits and an
  angle z of 20 bits (2^20 is one turn). Iteration i turns the vector
  clockwise by x += y >>> i, y -= x >>> i (both from the values before the
  iteration) and z += a_i, or counter-clockwise with the three signs
  reversed. The a_i are atan(2^-i) in units of 2^-20 turn, rounded: 131072,
  77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20,
  10 and 5.

  For a rotation by a 16-bit angle, z starts as bits 14 to 0 of the angle,
  sign-extended from bit 14 and shifted left by 4, and x starts at
  325,849,289 (2046.95 / K in units of 2^-18), negated when angle bits 15
  and 14 differ, with y at 0. Each iteration turns clockwise while z is
  negative. cos and sin are bits 29 to 18 of x and y.

  For the fine angle, the combined fine sum (26 bits a component) is first
  normalized. With L the highest bit below bit 25 at which either component
  differs from its own sign bit (0 if there is none), both components are
  shifted left by 24 - L within 26 bits, then right by 3 (arithmetic), and
  the low 23 bits are kept. Each is then extended to 30 bits with four zero
  bits below it (x0 and y0, with signs s_x and s_y). The first iteration
  folds the left half plane by inverting the bits of a negative component:
  x1 = (x0 xor s_x) + (y0 xor s_y) + [s_x != s_y],
  y1 = (y0 xor s_x) + (x0 xor not s_y) + [s_x == s_y], and
  z1 = 8 + a_0 if s_x = s_y, else 8 - a_0. Iterations 1 to 15 follow and
  turn clockwise while y is not negative. Bit 19 of z is inverted when x0 is
  negative, and the angle is bits 19 to 4 of z, so the 8 rounds it.

Streaming and re-arm (top)
  After the start, the lanes stream derotated samples until software writes
  a stop, STREAM_LEN samples have been sent, or the ring would be overrun.
  The control then re-arms and searches again. The backlog of about 1,450
  samples at the start drains at one sample a frame against 0.873 samples
  a frame arriving, in about 11,000 output samples.

Verification tolerances
-----------------------

The testbench judges the design against the interface at the ports. Where
the arithmetic above fixes a result bit for bit, the bench computes it from
the input lines and compares it exactly. Every other result is held to a
tolerance that follows from the arithmetic or, for the true values of the
channel, from the noise.

.. list-table::
   :header-rows: 1

   * - Result
     - Tolerance
   * - start index, 25 dB, the earliest delay carrying at least 25% more
       power than any other
     - exact (T1 - BACKOFF)
   * - theta, bits 15 to 0
     - exact: the angle of the combined fine sum formed from the input
       lines, by the CORDIC arithmetic
   * - theta against the angle of the fine sum, in floating point
     - within 1
   * - theta, 25 dB
     - within 48 of the true value (2^16 is one turn over 1,024 samples)
   * - output sample m of chain k
     - exact: r_k(start + m) rotated by the cos and sin of bits 25 to 10 of
       m theta modulo 2^26 (cos 2047 and sin 0 for m = 0), then
       ``(y + 1024) >>> 11`` and saturated to 12 bits
   * - output sample m of chain k, against the ideal rotation
     - within 2 LSB of r_k(start + m) exp(-j 2 pi m theta / 2^26), with the
       theta of the start word, rounded to 12 bits
   * - read-out rate while a backlog drains
     - 3.0 core cycles a sample
   * - start latency
     - at most 30 core cycles

The floating-point tolerances still hold the arithmetic to its purpose. For
theta, the final cut of z rounds to within 0.5 LSB, the residual after 16
iterations is at most atan(2^-15), 0.32 LSB, and the rounding of the a_i
adds up to 3.8 units of 2^-20 turn, 0.24 LSB. The truncation of x and y in
the iterations stays below 0.01 LSB, because the normalized vector has at
least 2^25 units. The angle is therefore within 1.07 LSB of the exact one,
and its difference from the rounded exact angle, a whole number, is at most
1.

For an output sample, the bound follows from the components' size A. The
rounding gives 0.5 LSB, the truncation of cos and sin to 12 bits gives up to
2A / 2048, and the amplitude of 2046.95 against the divisor of 2048 loses
A sqrt(2) x 5.1 x 10^-4. The 16-bit angle is up to 9.6 x 10^-5 rad short of
the NCO phase, and the CORDIC adds up to 7.8 x 10^-5 rad, A sqrt(2) x
1.7 x 10^-4 together. At the largest component in the test cases (1,708),
that is 3.8 LSB in the worst case, so the 2 LSB tolerance is a check of
typical samples only. The exact comparison is the one that judges every
word.

Ring depth budget
-----------------

The ring must still hold the first output sample when it is read.

.. list-table::
   :header-rows: 1

   * - Item
     - Samples
   * - T1 to the end of the fine-CFO window (1,024 + 384)
     - 1,408
   * - back-off, largest
     - 64
   * - start latency (30 cycles)
     - 10
   * - margin
     - 54
   * - ring depth
     - 1,536

BACKOFF saturates at 64 for that reason.

Start latency
-------------

The loop from the confirmed peak and fine CFO to the first derotated sample
at ``out_data`` has at most 30 core cycles. The count starts in the cycle in
which the combined fine-CFO sum is registered with the peak already
confirmed, and ends in the cycle in which ``out_valid`` first shows the
stream's first sample. The CORDIC does two iterations a cycle (16 iterations
in 8 cycles), which fits at SS only in SLVT.

.. list-table::
   :header-rows: 1

   * - Step, second output sample
     - Cycles
   * - normalization of the fine sum
     - 2
   * - vectoring of the fine sum
     - 8
   * - unwrap and phase increment
     - 1
   * - NCO phase of the second sample
     - 1
   * - rotation to cos and sin
     - 8
   * - broadcast to the lanes (top flop, lane input flop)
     - 2
   * - derotation multiply and rounding
     - 2
   * - gather to the top (lane output flop, top flop)
     - 2
   * - alignment FIFO bypass and output register
     - 2
   * - second sample at ``out_data``
     - 28
   * - first sample at ``out_data``, one frame earlier
     - 25

That leaves five cycles for the implementation. The first sample does not
wait for the rotation, so it can leave as soon as its ring read and the
lane and top pipelines allow, ahead of this bound. The ring read of the first
sample is issued in the first cycle and runs in parallel with the CORDIC.

Sizing
------

The first synthesis at ``XCORR_TAPS`` = 64 gave 17,948 cells a lane, of
which the correlator held 7,964. Each further tap adds only about 56 cells,
so no length in the accepted range reaches the estimate of 24,000, and 96
taps, the nearest, is kept. With every register kept, the lane then has
21,574 cells and the top 21,419 of its own.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - lane core area
     - (3,055 um2 of cells + 3,160 um2 of SRAMs) / 0.53
     - 11,731 um2
   * - lane core
     - near-square, whole sites and rows
     - 106.5 x 110.2 um
   * - lane die
     - core plus 1.08 um on each side
     - 108.6 x 112.3 um
   * - SRAM row
     - 8.36 + 4 x 16.72 um of macros, two 8 um pin channels, spare width
       between backs
     - 75.2 um of macros
   * - top width
     - four lanes, three channels of 11.9 um, margins
     - 478.9 um
   * - top band
     - the 84 um output SRAMs with halos and rows
     - 88.8 um
   * - top die
     - lanes 4 um from the south edge, the band above
     - 478.9 x 206.3 um (2.32:1)

The top's aspect ratio is 2.32:1 rather than 2.4:1, because the lanes fix the
width and the output SRAMs fix the band's height. Reaching 2.4:1 would only
add empty width.

The top needs more cells of its own than the estimate of 17,000. Synthesis
gives 21,018 with every register kept (4,546 of them registers). The
timing-driven global placement adds about 2,000 buffers and upsized drivers
for slew, load and fanout, and the clock tree adds its buffers and about
1,000 hold buffers on the scan shift paths. The routed top then holds about
25,000 cells, and the block about 120,000 placed cells, against the
estimate of 113,000. The planned figure for the top is therefore 25,000
cells. No function was added or removed to reach either figure. The
router's crosstalk buffering of nets over the lanes, which added 8,138
buffers before, is turned off, since no limit asks for it (run record Cell count of
the top).

RTL freeze
----------

The RTL is frozen from the first whole sign-off of both levels on. The
outline is fixed with it: the lane die is 108.648 x 112.320 um (core
106.488 x 110.160 um at 53% starting utilization), and the top die is
478.872 x 206.280 um with the four lanes 4 um from its south edge and
channels of 11.9 um. Every later RTL change names its reason (a report, a
review row or a failing test) in its commit.

Floorplan
---------

The four lanes stand in a row along the south edge, lane 0 in the west, with
12 um channels between them and 4 um to the south edge. No lane is rotated or
mirrored, so that its ``rx_*`` pins face the south edge with their bits in the
top's order. The top's logic lies in a band along the north. The combiner,
peak tracker, CORDIC and control sit at the band's centre, equidistant from
the lanes, with the metric-history SRAM next to the combiner. The two 256x128
output SRAMs (84 um high) stand at the centre of the band, mirrored face to
face around one pin channel of about 8 um that lies above the channel between
lanes 1 and 2. The metric-history SRAM stands back to back with the western
output SRAM, its pins facing the combiner. No SRAM of the top is rotated, and
all three reach the north edge of the core. The APB front end and register
file sit at the north edge. The top routes over the lanes on M6 and M7.

In each lane, the five SRAMs stand in one row along the north edge, in pairs
mirrored face to face around shared pin channels of about 8 um (all their
pins are on one 42 um side), with no rotation. The lane's ``rx_*`` pins are
on its south edge and every other pin on its north edge, crossing the SRAM
row on M5.

Power
-----

The lane's grid is M1 and M2 rails with M5 straps. Its supply pins are
windows on those straps, one where each of the top's M8 straps of the same
net crosses them, as wide as the M8 strap (2.0 um), so that the top joins
and feeds the lane only there. The top's grid adds M8 and M9 straps over the whole die and
connects them to the lanes' M5 pins and to the band's rails. The chip's grid
feeds the block's M9 straps at points 50 um apart along each strap, and these
are the sign-off sources. Static IR drop is at most 0.5% in a lane and 2.0%
at the top, 2.5% together. SRAM power is taken as 4 mW for a 256x32 or
256x64 and 7 mW for a 256x128 (estimates).

The lane's IR sources are placed only where the top's M8 straps cross its M5
straps, so that the drop along M5 counts in the lane's 0.5%. The M8 strap
positions over the lanes are therefore fixed in this plan and used by both
levels: VDD at 2.7 um + k x 10.8 um from the lane's lower edge, VSS 5.4 um
above each.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Joined to
   * - M5 (lane and band)
     - 0.216 um
     - 5.4 um
     - M2 rails, SRAM M4 bars, M8
   * - M8 (top)
     - 2.0 um
     - 10.8 um
     - M5 in stacks of four cut rows, M9
   * - M9 (top, supply pins)
     - 2.0 um
     - 10.8 um
     - M8, the chip's grid every 50 um

M8 and M9 are as wide as the kit allows (2.0 um). The M5-M8 stacks have
four rows of cuts, because their M6 pad must stay within the kit's widest
M6 of 640 nm. The grid's vias onto the SRAMs' 96 nm M4 supply bars have a
72 nm pad with one row of cuts, because the kit forbids a short M4 shape
whose height is an even multiple of its 24 nm minimum width.

Scan
----

Full scan uses one clock domain a chain: three ``clk_core`` chains and one
``clk_sample`` chain in each lane, two ``clk_core`` chains and one ``pclk``
chain in the top, 19 chains in all, reaching the north edge. The top also
holds 11 ``clk_sample`` flops (the sample side of the reset distribution and
of the flush handshake). They lead the ``pclk`` chain behind a lockup latch,
because a twentieth chain would need a pair of ports that the plan does not
have. Both clocks run at 10 ns in ``shift``. Clock gates are
the kit's ICG behind the ``clock_gate`` wrapper, with SE on ``scan_en``. No
chain ends on a synchronizer's first stage.

Vt policy
---------

LVT is the base Vt. SLVT is used only where timing needs it, such as the
CORDIC, at most 28% of the cells at each level.

Release 1.2: detection statistics
---------------------------------

Release 1.2 (commit 7ff2a4f) added the three statistics counters of the
interface document (Interface, Detection statistics) to release 1.1 by an
ECO on release 1.1's routed top. A new unit ``sync_stats`` inside
``sync_regs`` holds the counters and a copy of STATE from the cycle before
(51 flops), and the read multiplexer of ``sync_regs`` gains the words 0x034
to 0x03C. The ECO placed the synthesized patch beside the registers that it
serves, hung its flops on existing clock, reset and ``scan_en`` leaves,
stitched them into ``clk_core`` chain 1 and routed only the changed nets.
It added 357 cells, 12 of them hold buffers, and routed 534 nets again. The
ECO stage, its sign-off configuration and its goals stay in that commit,
which rebuilds release 1.2.

Release 1.3: an ECO-ready base
------------------------------

Release 1.2 showed that a change after the layout is frozen costs new cells,
and so every base layer, even for three counters. Release 1.3 is a new base
on which the next changes are made in metal and vias alone. Its RTL is
release 1.1's with release 1.2's statistics patch applied, so its function
is release 1.2's. Both levels carry spare cells and go through the whole
flow and sign-off again.

Spare clusters
~~~~~~~~~~~~~~

The layout flow inserts the spares at each level's own top, in clusters of
15 base Vt cells at about x1 drive. The mix (``flow/cells/spare.txt``)
covers the usual late fixes.

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Inputs
     - Reason
   * - 2 NAND2, 2 NOR2
     - NAND2x1, NOR2x1
     - tie-low, tie-high
     - a qualifying term on a state transition or an enable, either polarity
   * - AOI21, OAI21
     - AOI21x1, OAI21x1
     - tie-high, tie-low
     - a term and a qualifier in one level, as synthesis builds next-state
       logic
   * - XNOR2
     - XNOR2x1
     - tie-high
     - a compare bit, or a bit inverted under a control
   * - 2 inverters
     - INVx1
     - tie-low
     - an inverted or swapped bit
   * - buffer
     - BUFx2 (the smallest buffer)
     - tie-low
     - a split load or a longer wire after the change
   * - hold buffer
     - HB1xp67
     - tie-high
     - a hold repair after the change, which a metal-only ECO cannot place
       new cells for
   * - 2 scan flops
     - SDFHx1, the design's scan flop
     - D tied, one each
     - a register bit; each stays scanned and timed
   * - tie-high, tie-low
     - TIEHIx1, TIELOx1
     - none
     - the cluster's own constants, and a constant for the change

The smaller xp33 drives are barred from the whole flow for their pin access,
and no master in the mix is on that list. Each tie cell drives 11 inputs of
its own cluster.

The gates and the hold buffer have every input on a tie cell of their own
cluster and every output open. The spare flops have D tied, CLK on the
``clk_core`` net as synthesis left it, SE on ``scan_en``, and SI and QN
free for the scan stitch. Every spare is placed FIXED. The gates, the hold
buffer, the tie cells and their two tie nets are dont_touch. The flops and
their nets are not, because the stitch must connect them, the clock tree
builder stops on a dont_touch sink, and shift-mode hold repair may buffer
their scan paths like any other. Instance names are
``spare_<cluster>_<cell>`` (for example ``spare_core_r2_c1_nand2_0``), and
the tie nets are ``spare_<cluster>_high`` and ``spare_<cluster>_low``. A
net never takes an instance's name, since a netlist reader refuses a cell
and a wire of one name.

A later change must take dont_touch off the tie net and the spare that it
rewires, since the database refuses to connect or disconnect a pin on a
dont_touch net.

Cluster pitch
~~~~~~~~~~~~~

A spare is useful only where a change can afford the wire to it and back.
At SS an x1 output (INVx1: 35 ps at 5.76 fF, 64 ps at 11.52 fF, from 10 ps
input edges) drives about 5.1 ps/fF, and the kit's M2 and M3 wire is
0.16 fF/um, so each micron of detour costs about 0.8 ps. The wire to the
spare and back is allowed 45 ps, 5% of the 909 ps period, which is about one
x1 gate at a fanout of four. That is 56 um of detour, or 28 um of Manhattan
wire each way. A cell at 20 um in a straight line from a cluster's centre is
at most 28 um of Manhattan wire from it, so every logic cell must lie within
20 um of a complete cluster (``spare_reach``).

Placement of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters lie over the area where each level's logic is placed. Each
region of the level's settings (``spare_regions``) is split into equal
columns and rows with a cluster at each centre, and a centre that falls on
a block or an SRAM, halo included, is left out. The stage legalizes each
cluster's cells into the nearest free sites around its centre, clear of
taps and fixed cells, in four rows of about 2 um.

In a lane, the logic fills the core below the SRAM row (106.5 x 68.0 um).
A 4 x 4 grid gives a pitch of 26.6 x 17.0 um and leaves no point of it more
than 15.8 um from a cluster's centre.

The top's logic lies in several places, which the first placement with
spares showed (the placed top of release 1.3's first run):

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Clusters
     - What lies there
   * - strip
     - 1.1 to 477.8, 117.4 to 122.0
     - 14 in a row, 34 um apart
     - the lanes' port registers, at the foot of the band over the whole
       width
   * - west
     - 160 to 200, 125 to 205.2
     - 2 x 3
     - combiner and peak tracker, west of the history SRAM
   * - below
     - 196 to 218, 121 to 162
     - 1 x 2
     - logic under the history SRAM, beside the west output SRAM
   * - east
     - 258 to 350, 125 to 205.2
     - 4 x 3
     - CORDIC, NCO, control and register file, east of the output SRAMs
   * - channel
     - the channel between lanes 1 and 2
     - 1 x 4
     - the output path's registers (about 200 flops) on the way to the
       demodulator pins
   * - foot0 to foot3
     - the rows under the lanes, at the rx and centre pins
     - 1, 2, 2 and 1
     - port buffers and the output port registers at the south edge

That is 44 clusters, against about 20 to 26 that the plan estimated from
the strip and the centre alone. The channel and the rows under the lanes
hold real logic (the output path's registers and clock gates), and the
centre block is split by the SRAMs into a west and an east part with
narrow necks, so a grid over the whole centre reaches neither well. On the
first placement no judged cell was farther than 17.5 um from a cluster.

Buffers, inverters and delay cells outside every region are repair's
repeaters on wires across the empty band, to the pins on the north edge and
down the other lane channels. They are counted apart and not judged,
because a change takes its spare at the logic at either end of such a wire.

Spare share and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Starting utilization is measured on the synthesized netlist, so the spares
do not change it. The table gives it with the spares' area added as well.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of cells
     - Spare area
     - Share of cell area
     - Starting utilization, without and with spares
   * - lane
     - 16
     - 240
     - 0.98%
     - 28.7 um2
     - 0.78%
     - 53.0%, 53.2%
   * - top
     - 44
     - 660
     - 2.7%
     - 78.9 um2
     - 2.2%
     - 56.8%, 56.9%

The shares are of the final layouts' cells (run 24). The top's starting
utilization counts the lanes as blocks.

How the flow keeps the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs after global placement and
before the scan stitch, detailed placement and the clock tree, and writes a
record of every spare's master, place and orientation (``spares.txt`` in
the level's build folder). Later stages keep the spares as follows.

- Detailed placement and legalization never move a FIXED cell.
- Repair, resizing and the timing ECO never touch a dont_touch cell or net,
  so the gates, the hold buffer, the ties and the tie nets keep their
  masters and connections. The spare flops are free to be resized, but the
  check on the final layout holds them to the recorded master.
- Fill and decap go only into free sites.
- The scan stitch links the spare flops with the other ``clk_core`` flops
  by location, and the clock tree takes them as sinks.

The check ``make lane-check-spares top-check-spares`` reads each level's
final layout against the record: every cluster holds its full mix with the
recorded masters and places, every gate and the hold buffer has its inputs
on its own cluster's ties and its outputs open, every spare flop has D
tied, CLK from ``clk_core``, SE from ``scan_en`` and lies on a whole
``clk_core`` chain, and every judged logic cell lies within 20 um of a
complete cluster. ``make check-spares-bad`` shows it failing on a placed
lane with its corner cluster removed and a spare flop taken out of its
chain.

Release 1.4 is the first metal-only ECO on this base, and the spare check
learns there which spares a change has used (Release 1.4: a metal-only fix
on release 1.3).

Release 1.4: a metal-only fix on release 1.3
--------------------------------------------

Release 1.3 keeps a known fault of the control. A plateau test result that
was registered before a flush reaches the control in the cycle after the
flush cycle, when the control is already in search, and can start a
plateau that no sample after the flush supports (Interface, Detection
statistics). Release 1.4 drops that result and changes nothing else. The
fix is made on release 1.3's routed top in metal and vias alone, with two
spare gates, and neither lane is touched.

The change
~~~~~~~~~~

The control's plateau test is qualified with the registered flush
``ctrl_flush``, which is high from the cycle after the flush cycle to the
end of the flush. In the RTL the search state's test becomes
``metric_valid && metric_plateau && !ctrl_flush``. No flop is needed,
because ``ctrl_flush`` is already a register.

In release 1.3's netlist the test is one net, ``_06475_``, driven by the
OR3 ``_24258_``. Evaluated over its inputs it is
``!(metric_valid && metric_plateau && state == SEARCH)``, so it is low
exactly when the search state's test passes, and it feeds only what that
test does: the next state, ``plateau_step`` and the clock gate of
``plateau_count``. Its driver and its six loads are cells of the control,
between (200.8, 130.9) and (212.2, 153.4) um. The change moves the OR3's
output to a new net and drives ``_06475_`` again through a NOR2 with
``ctrl_flush`` and an inverter, so that the net stays high while the flush
runs. The netlist offers the test low-active and ``ctrl_flush`` high-active
(the output of the inverter ``_23778_`` beside the flush register, the net
``_05994_``), so the term costs a NOR2 and an inverter. ``_05994_`` is the
net of the flush signal's tree nearest the control: the register's own net
has the other polarity, and the next net, behind the BUFx10 ``rebuffer656``,
runs to the lanes' pins.

Because the gated net feeds nothing but the search state's test, the RTL
patch (``eco/rtl.patch`` in 56f405e; folded into the RTL in release 1.5) states exactly what the gates do, and the
equivalence proof needs no argument about unreachable states. The patched
control also carries an assertion that the control is in idle or search
whenever ``ctrl_flush`` is high. The bench checks the fix at the ports
(Verification tolerances).

The metric nets themselves were not rewired. Rewiring the OR3's
``metric_valid`` input instead was rehearsed too: it keeps every touched
wire on M1 to M4, but it changes the fan-out of a register of the
combiner, which this plan keeps out of the change. The record of the
release compares both.

Spares and slack budget
~~~~~~~~~~~~~~~~~~~~~~~

The change takes one NOR2 and one inverter, kinds that every cluster
holds twice, from ``below_r1_c0``, the cluster nearest the OR3. The used
cluster then still holds an unused cell of every kind.

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Place (um)
     - Connects to
     - Distance (um, Manhattan)
   * - ``spare_below_r1_c0_nor2_0``
     - NOR2x1
     - (207.20, 151.20)
     - the OR3 ``_24258_`` and the inverter ``_23778_``
     - 4.9 and 23.6
   * - ``spare_below_r1_c0_inv_0``
     - INVx1
     - (206.12, 151.74)
     - the loads of ``_06475_``
     - 4.3 to 24.7

The path through the OR3 may spend the 45 ps detour of the spare plan
(Cluster pitch) plus the delay of each spare gate at its routed load.
Release 1.3's routed slack at SS through the OR3's output is +215.1 ps,
on the path from ``state[2]`` to ``state[0]``. The new path from the flush
register through ``_23778_`` and the NOR2 starts earlier: release 1.3
gives +429.2 ps from that register to the state, and its new wire of about
24 um and the two gates cost less than the 215 ps that it arrives ahead of
the OR3's output. Hold only gains, since both paths get longer
(+55.0 ps at FF through the OR3's output in release 1.3).

Sign-off timing on the rehearsed copy confirmed the choice (Records). The
gated path keeps +155.7 ps at SS, so the detour and both gates cost
59.4 ps, and the worst setup and hold of the top are release 1.3's.

Layers and goals
~~~~~~~~~~~~~~~~

The ECO stage (``make flush-route`` in 56f405e, ``flow/metal_eco.tcl``) reads a copy
of release 1.3's routed top as its own start database, rewires the spares
as ``eco/flush_change.txt`` (56f405e) lists, removes the wires of every net whose
pins changed and routes those nets again. It places, sizes, adds and
removes no cell, runs no repair and touches neither fill nor the grid.
``eco/flush_spares.txt`` (56f405e) names the spares that the change uses.

The touched nets are the OR3's new output net, the NOR2's output net,
``_06475_``, ``_05994_`` and the cluster's two tie nets, which lose the
spares' inputs. ``_06475_`` spans 22 um of height and ran on M5 and M6 in
release 1.3, so removing its wire changes those layers whatever route
follows. The touched nets are therefore routed on M2 to M6, and the
rehearsal moved no other net. The sign-off configuration of the release
freezes M7, M8 and M9 with the vias V6 to V9 and the pad layer, and keeps
placement, clock tree, ports, pins, pin order, outline and every base
layer. Its goals allow no cell to be added, removed, resized or moved, and
at most 16 rerouted nets: the 6 touched nets and 10 neighbours that the
router may move.

Spare check after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare check reads the list of used spares (``make flush-spares`` in
56f405e; ``eco/spares_used.txt`` on later bases).
A listed spare must keep its master and place, have no input on a tie net
or open, and drive a load. Every other spare is judged as before. A
cluster counts as complete while it holds at least one unused cell of
every kind, so ``below_r1_c0`` still counts after giving a NOR2 and an
inverter, and the reach rule is unchanged. If a change used a cluster's
only hold buffer, that cluster would no longer be complete, and the check
reports the reach of the unused hold buffers on their own.
``make flush-spares-bad`` (56f405e) runs the check with the first used
spare left off the list, where it must fail and name that spare.

Release 1.5: power recovery at 1.1 GHz
--------------------------------------

Release 1.4 draws 219.3 mW at TT: 45.85 mW a lane, each lane's figure
taken from its own sign-off run on the lane bench's workload run and
counted four times, and 35.9 mW of the top's own on the top bench's
workload run. Release 1.5 lowers each level's power by 15% at the same
clock, with the function of release 1.4 (release 1.3's RTL with the flush
term of release 1.4 in the control) and every other target held. Both
levels go through the whole flow again, spares included.

Power targets
~~~~~~~~~~~~~

The power goals are the specification's, judged by sign-off's power check
at TT on each level's run named workload, with no window:

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Goal
   * - ``power_mw``
     - ``rxsync_lane``
     - 39.0 mW at most (85% of 45.85 mW)
   * - ``power_mw``
     - ``rxsync``, each lane counted with its own run's figure
     - 186.4 mW at most (85% of 219.3 mW)
   * - ``logic_power_mw`` (``power_mw - macro_power_mw``)
     - ``rxsync_lane``
     - recorded, no bound
   * - ``own_logic_power_mw`` (``power_mw - macro_power_mw``)
     - ``rxsync``
     - recorded, no bound
   * - the top's own idle-listening power
     - ``rxsync``, noise run, window over the noise samples, less the four
       lanes' figures
     - recorded, no bound; must not rise

The SRAM estimates (4 mW a 256x32 or 256x64, 7 mW a 256x128) are fixed.
The SRAM Liberty charges about 1.35 pJ on every edge of a macro's clock,
whatever its chip enable, about 3 mW a macro at 1.1 GHz, so a macro
clocked only in the cycles of its accesses draws less by the share of
cycles without one. A real SRAM draws less while disabled than this model
charges, so the saving in silicon is smaller than the figure. Lane idle
power is not measured, because the lane bench has no idle run.

Power intent
~~~~~~~~~~~~

Every clock gate is the kit's ICG behind the ``clock_gate`` wrapper: open
in reset and in scan shift, and otherwise open in the cycle whose closing
edge clocks its group. Each enable is the access, valid or step signal
that the group's consumer already uses, or a register of the frame
schedule one cycle ahead, and never deep logic, because the gate's clock
arrives ahead of the flops' and SRAMs'. Release 1.5 adds these gates:

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Clock opened by
     - When
   * - lane
     - autocorrelator delay line SRAM (256x32)
     - its chip enable, ``step || step_delayed[1]``
     - the read of r(n-256) at a step and the write of r(n) a cycle later
   * - lane
     - autocorrelator history SRAM (256x64)
     - its chip enable, ``step || step_delayed[4]``
     - the read at a step and the write four cycles later
   * - lane
     - each of the ring's three SRAM banks (256x64)
     - its chip enable: the pair write to that bank, or a memory read of it
     - one write every second sample, reads while fine or read-out runs
   * - lane
     - partial products of the autocorrelator's, the ring's and the
       derotator's complex multipliers, and the autocorrelator's power
       terms
     - ``step_delayed[2]``, ``fine_delayed[2]``, ``input_valid``
     - the cycle before the stored, fine-sum and output registers take the
       product
   * - top
     - combiner metric history SRAM (256x64)
     - its chip enable, a history write or read
     - one write a metric sample, reads in the edge search
   * - top
     - the output FIFO's two SRAM banks (256x128)
     - each bank's chip enable, a store or fetch in that bank
     - only when the output path backs up
   * - top
     - each lane's gathered result words, and its gathered sample word
     - that lane's ``corr_valid``, and its ``derot_valid``
     - once a frame while results or samples flow
   * - top
     - the combiner's pair, sum and metric stages 1 to 7
     - the valid of the stage before (``corr_valid``, ``pair_valid``,
       ``combined_valid``, ``m1_valid`` to ``m6_valid``)
     - once a frame while results flow
   * - top
     - the CORDIC's first stage and its six double-iteration stages
     - the CORDIC's input valid (a normalised vector or a rotation
       request), then each stage's valid
     - only on a request

The chip enables are unchanged. No lane unit is stopped by phase, and no
lane pin is added: the lane's judged figure comes from a workload that
never idles, and the locked lane bench drives no new pin. The combiner's
L-LTF path is not stopped by phase apart from its valid gating, since its
flops already load only with valid samples. Configuration registers (the
lanes' REF words, the top's register file) keep their gates as in release
1.4 and take writes in every phase, and every flush, reset, overflow and
scan shift leaves the design ready for the next packet as in release 1.4:
the gates open in reset, and no data register behind a new gate is read
outside the cycles that its valid marks.

The tree step takes each gated SRAM's clock gate off the tree with its
SRAM and hangs both on the register tree once it stands, the gate beside
the SRAM's clock buffer at the pin channel's mouth, fed one level higher
than an ungated SRAM would be, so that the SRAM still sees about the
flops' insertion delay. The slew (45 ps) and skew (30 ps) targets of the
tree are release 1.4's. Leakage is measured at TT before any change of Vt
or size; it is 0.70 mW of the lane's 45.85 mW, 0.64 mW of it the five
SRAMs', so that lever has nothing to recover and is not used.

Assertions in the RTL state the intent for the bench runs: each SRAM
wrapper checks that its macro is clocked at every edge of an access, each
CORDIC stage that a result marked valid was clocked at the edge that
marked it, and the top that each lane's gathered words marked valid were
taken at that edge. Sign-off builds its mutants without assertions, so a
mutant that holds a gate open changes no port; such a survivor is argued
in the testbench document.

Release 1.6: a 1.25 GHz speed grade
-----------------------------------

Release 1.6 closes the block of release 1.5 at 1.25 GHz: ``clk_core`` has
a period of 0.800 ns at SS, 0.63 V and 100 C, with the same uncertainties
(30 ps setup, 8 ps hold), 5% OCV derates, scan flops and clock gates. The
frame keeps three core cycles, which now carry 417 MS/s a chain against
320 MS/s arriving. The start latency stays at most 30 core cycles, and the
start word stays exactly 12 core cycles after the control takes the fine-CFO
sum, so the CORDIC keeps its eight two-iteration stages. Every other target
of release 1.5 holds, and the power goals are now judged at 0.800 ns.

Clock and budgets
~~~~~~~~~~~~~~~~~

A path between two ``clk_core`` flops has 800 - 30 = 770 ps. Every bound on
a crossing or an asynchronous input is one core period, 800 ps. The sample
clock (3.125 ns), the APB clock (10 ns), scan shift at 100 MHz and the port
budgets of the top do not change.

.. list-table::
   :header-rows: 1

   * - Budget
     - At 0.909 ns
     - At 0.800 ns
   * - flop to flop on ``clk_core``
     - 879 ps
     - 770 ps
   * - lane boundary, the top's share
     - 550 ps
     - 550 ps
   * - lane boundary, the lane's share (pin to flop, flop to pin)
     - 329 ps
     - 220 ps
   * - demodulator ports, inside the top (400 ps outside)
     - 479 ps
     - 370 ps
   * - crossings and reset pins (``set_max_delay``)
     - 900 ps
     - 800 ps
   * - spare reach from a complete cluster
     - 20 um
     - 17.7 um

Lane boundary
~~~~~~~~~~~~~

Every lane port but ``rx_*`` has a flop behind it on both sides. The lane's
outputs leave from its result and sample flops, and the top captures them
in the gathered words of each lane. The top drives ``ctrl_*`` and
``cfg_*`` from the frame sequencer's and the register file's flops, and the
lane takes them into its input flops. The top's share stays 550 ps: its
flop, the route through the 12 um channels to the farthest lane and the
repeaters on it. The lane's share is what remains, 220 ps, across the SRAM
row between its north pins and its logic. Release 1.5's routed lane at
0.800 ns used 189 ps of it from pin to flop and 170 ps from flop to pin
(run 38). The lane's sign-off configuration holds the 550 ps as the port
budget of every core and sample port but ``rx_*``.

The top's capture registers stand at the lane's edge, so that a lane
boundary path is a short wire from the lane's pin into a register and the
long routes to the combiner run from register to register. Timing-driven
placement alone put them up to 269.1 um from their pins (lane 3, run 41).
The global placement stage holds them in regions
(``flow/boundary_regions.tcl``): the lane's output pins are taken west to
east in runs of 24, and each run's registers stand in a band 5.4 um high
along the lane's north edge, over their run of pins, give or take 4 um.
Every capture register must lie within 20 um of its pin, along x plus
along y: a run of 24 pins spans about 9.4 um, so the box reaches about 13
um along the edge and 6.4 um across it. The floorplan check measures each
register's distance from its pin (``make -f checks.mk
top-check-floorplan``, item ``boundary registers``).

Demodulator ports
~~~~~~~~~~~~~~~~~

``out_data``, ``out_first``, ``out_last``, ``out_valid``, ``sb_data`` and
``sb_valid`` are driven straight from flops of the output FIFO. ``out_ready``
reaches only the next state of ``out_valid`` and the ``taken`` flop, and
``sb_ready`` only ``sb_valid``, the spare word's valid and the drop flag,
each through one or two gates. The head's staging register and the
sideband's spare word take the word that arrives while a transfer is
still being registered, so the valid/ready rules of the interface hold
without a combinational path from a ready to the FIFO. With 400 ps outside
and 30 ps of uncertainty, each of these paths has 370 ps inside the top.

These registers stand at the pins. The pins lie on the south edge under
lanes 1 and 2, and the registers in the rows between that edge and the
lanes (about 3 um), in runs of 24 pins as at the lane edges, within the
same 20 um of their pins. Timing-driven placement alone had put them at
the north end of the channel between lanes 1 and 2, up to 148.2 um from
the pins (run 41). The long route from the output FIFO down the channel
now runs into these registers, within a core period.

Boundary registers and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own idle-listening power at 0.909 ns must not exceed release
1.5's 23.42 mW, and run 41's layout, with the boundary registers where
timing put them, gives 23.14 mW. Each placement of the boundary registers
in regions raised it above that under the clock tree's skew bound of 30
ps: the tree builder, which keeps about 52 ps of that bound back for what
legalizing and routing may add, balanced the registers that moved with
91 to 105 buffers above the leaves, against 51 in run 41, while the leaf
buffers stayed at 438 to 467, and the tree's idle power rose from 1.73
mW to 1.99 to 2.33 mW. With a bound of 45 ps (run 46) it used 82, and the
idle power came out under the bound.

.. list-table::
   :header-rows: 1

   * - Run
     - Boundary registers
     - Idle power at 0.909 ns
     - Other figures
   * - 41
     - placed by timing (release 1.6's first layout)
     - 23.14 mW
     - setup +35.3 ps at sign-off
   * - 42
     - lanes' and demodulator's in regions over runs of 24 pins
     - 23.449 mW
     - every other target met; setup +39.0 ps, hold +6.5 ps at sign-off;
       capture registers within 16.1 um, port registers within 15.5 um
   * - 43
     - as run 42, with the tree's slew bound raised from 45 to 55 ps
     - 23.387 mW
     - sign-off's clock slew at TT 63.6 ps on 7 pins (limit 60) and a
       ``scan_en`` slew of 0.328 ns (limit 0.32); setup +22.2 ps
   * - 44
     - one band along each lane's edge, port registers as run 42
     - 23.713 mW
     - capture registers up to 77.1 um from their pins
   * - 45
     - the demodulator's registers alone in regions
     - 23.486 mW
     - 
   * - 46
     - as run 42, with the tree's skew bound at 45 ps instead of 30
     - 23.28 mW
     - sign-off's slack, electrical and clocks checks pass: setup +30.4
       ps, hold +9.8 ps; every project check of the top passes
   * - 47
     - run 46's flow from a clean checkout (release 1.6)
     - 23.28 mW
     - clock slew at TT 56.0 ps (limit 60), port skew 21.7 ps (limit
       40); capture registers within 16.1 um, port registers within 15.5
       um of their pins
   * - 54, 55
     - as run 47, with the mended RTL, the demodulator's regions opened to
       the tree and the port registers' clock gates beside them (release
       1.6.1)
     - 23.24 mW
     - sign-off's clocks check passes, port skew met; boundary registers
       within 15.7 um of their pins

The skew bound is the flow's own setting for the tree builder; sign-off
judges the tree through setup, hold, clock slew and port skew, and every
one of them passes with 45 ps. The port registers' clocks stay within the
port skew only with the tree's buffers and the registers' clock gates
among them, which the demodulator's regions keep out, so the tree stage
opens those regions before it builds and sets each gate of port registers
at their centroid (the flow guide, step 7).

Clock gate enables
~~~~~~~~~~~~~~~~~~

A gate's clock pin lies upstream of the flops that it feeds, so its
enable must settle before a clock edge that arrives early. In release 1.5
the ring's three banks took their chip enable, 11 cells behind the lane's
input flops and the read-position compares. In release 1.6 each bank's
gate opens from ``bank_open``, a register set one cycle ahead in every cycle in which a
read-out or fine-CFO step may read the ring, and in the bank's own write
cycles. The chip enable still selects the access, and the wrapper's
assertion checks in every bench run that the macro is clocked at every
access. A bank is now clocked in every cycle that may read, not only in
its own reads: about 35% of the cycles of the lane bench's workload run
against 9%, which costs 2.55 mW a lane (run 40; about 1 mW was
expected).

The other gates take their enable as the RTL writes it. The gate report
of the path class script counts them (``make -f checks.mk
lane-path-classes top-path-classes CLASS_STAGE=final``; a register ORed
with the reset counts as straight). In the lane, 19 of 64 gates take
their enable straight from a register (15 of the 43 ``clock_gate``
wrappers and 4 of the 21 gates that synthesis infers); the others take
logic up to four cells deep, the sample FIFO's 16 entry gates on
``clk_sample`` among them, and the closest is the ring's sum gate,
+169.4 ps (runs 41 and 47). At the top, 58 of 318 take a register
straight (23 of 31 wrappers, 35 of 287 inferred gates); the closest is
the output FIFO's bank 0, six cells behind lane 3's ``derot_valid``
capture register at the lane's edge (+105.2 ps, run 47), and the deepest
are the combiner's metric registers, 18 cells (+114.4 ps). They are left
as they are, with over 100 ps to spare at every gate after routing: an
enable from a register one cycle
ahead would need a second copy of each enable's logic a cycle earlier,
and the peak tracker's compare, whose result enables its capture
registers, must stay within the cycle of the sample that carries the
peak.

Spare reach
~~~~~~~~~~~

A change that uses a spare may detour a wire by 5% of the core period, 40
ps at 0.800 ns. Release 1.3 derived a reach of 20 um from 45 ps (Spare
clusters), and the same rule gives 20 x 40 / 45 = 17.8 um, so every logic
cell must lie within 17.7 um of a complete cluster. Release 1.5's farthest
judged cells (15.7 um in the lane and 17.5 um at the top) already meet it.

Path classes and fixes
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's RTL was taken through the whole flow at 0.800 ns first (run
38), and the endpoints of ``clk_core`` were sorted by unit and by class of
path (``make -f checks.mk lane-path-classes top-path-classes``). A class
whose depth is the cause is fixed in the RTL, one whose wire is the cause
in the floorplan or the placement, and only the rest by sizing and Vt,
under the cap of 28% SLVT at each level.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 38, after placement
     - Run 38, after the tree
     - Cause and fix
   * - multiplier and adder trees (lane cross-correlator sum)
     - -53.1 ps, 12 endpoints, 13 cells
     - +22.6 ps
     - depth. The lane's result flops take the autocorrelator's and the
       ring's sums in the last cycle before the next step replaces them
       (seven cycles after a step), so a stage in the group sum, which
       delays the cross-correlation power by a cycle, needs a stage on both
       sums too. Closed by sizing and Vt instead, at 27% SLVT.
   * - demodulator ports (output FIFO markers into ``out_first``)
     - -36.2 ps, 2 endpoints, 13 cells
     - above +50 ps
     - depth of the marker read. Closed by placement and sizing.
   * - CORDIC and NCO
     - +36.0 ps, 35 endpoints
     - +43.0 ps
     - depth of two iterations a stage, already SLVT. Closed by sizing
       and Vt within the eight stages.
   * - ring bank clock gates
     - +166 ps at the gate, 11 cells
     - +93 ps at the gate
     - enable from logic. RTL: ``bank_open`` one cycle ahead.
   * - lane boundary, crossings and reset pins, combiner
     - above 0 ps
     - +23.1 ps and more
     - none needed

Power
~~~~~

The power goals of release 1.5 hold at 0.800 ns: at most 39.0 mW a lane
and 186.4 mW for the block, each lane counted with its own run's figure.
With every lane at its ceiling, the top's own power may be at most
186.4 - 4 x 39.0 = 30.4 mW. The top's idle-listening power is compared at
one clock: release 1.6's top with the core clock at 0.909 ns against
release 1.5's 23.42 mW, which must not rise, and its figure at 0.800 ns is
recorded beside it.
