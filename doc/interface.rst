rxsync interface
================

This document gives what you see at the ports and registers of ``rxsync``
and of its partition ``rxsync_lane``, fully enough to verify the block from.
The function behind it is in the specification (rxsync specification,
Algorithm).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.25 GHz
   * - ``clk_sample``
     - in
     - 1
     -
     - sample clock, 320 MHz
   * - ``rst_core_n``
     - in
     - 1
     - none
     - core reset, active low
   * - ``rst_sample_n``
     - in
     - 1
     - none
     - sample reset, active low
   * - ``rx0_valid`` .. ``rx3_valid``
     - in
     - 1
     - ``clk_sample``
     - sample valid, the same in every chain
   * - ``rx0_data`` .. ``rx3_data``
     - in
     - 24
     - ``clk_sample``
     - I in 23:12, Q in 11:0, two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - output word valid
   * - ``out_ready``
     - in
     - 1
     - ``clk_core``
     - demodulator takes the word
   * - ``out_data``
     - out
     - 96
     - ``clk_core``
     - chain k in bits 24k+23 to 24k, I above Q
   * - ``out_first``
     - out
     - 1
     - ``clk_core``
     - word is the first sample of a stream
   * - ``out_last``
     - out
     - 1
     - ``clk_core``
     - word is the last sample of a stream
   * - ``sb_valid``
     - out
     - 1
     - ``clk_core``
     - sideband word valid
   * - ``sb_ready``
     - in
     - 1
     - ``clk_core``
     - demodulator takes the sideband word
   * - ``sb_data``
     - out
     - 48
     - ``clk_core``
     - start and end words, see Sideband
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - none
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB4
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - byte strobes
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - access failed
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - all
     - reset synchronizers bypassed, held 0 in ``func``
   * - ``scan_in``
     - in
     - 19
     - all
     - chain inputs, see Scan
   * - ``scan_out``
     - out
     - 19
     - all
     - chain outputs

Output stream
-------------

``out_valid`` and ``out_ready`` follow the usual valid and ready rule: a word
is taken in a cycle in which both are high, and once ``out_valid`` is high,
the word and its markers stay unchanged until taken. ``out_valid`` is low in
the cycle after each transfer, so the output gives at most one word every two
cycles. The block registers the transfer before acting on it, which keeps
``out_ready`` off its long internal paths. ``out_data`` holds
output sample m of the four chains (rxsync specification, Algorithm).
``out_first`` is set on sample 0 of each stream. ``out_last`` is set on the
final sample when the stream ends by a stop or by STREAM_LEN: after a stop,
the next read-out step is the stream's last. A stream that ends by a ring
overrun or a flush (sample reset or sample FIFO overflow) has no word with
``out_last``; its end word on the sideband gives the reason and the number
of samples sent.

When a new start is decided, every word still in the output FIFO is
discarded, except the word shown on ``out_data`` while ``out_valid`` is high,
which stays until taken. The new stream's first word follows it. With
``out_ready`` held high, the first word of a stream appears at most 30 core
cycles after the combined fine-CFO sum is registered. That instant is seen at
the ports through the sideband: with the sideband empty, ``sb_valid`` rises
with the start word exactly 12 core cycles after the fine-CFO sum is
registered (13 if the previous word is taken in the cycle in which the start
word arrives) (2 cycles of normalization, 8 of vectoring, the unwrap, the
sideband register). The start latency is therefore the number of cycles from
the rise of ``sb_valid`` for the start word to the first cycle in which
``out_valid`` and ``out_first`` are high, plus 12, and it must not exceed 30.

Every latency in this document is counted in core cycles. A read-out word
every three core cycles is 417 MS/s a chain at 1.25 GHz.

Read-out runs at one word every three core cycles while the ring holds unread
samples and the output FIFO (512 words) has room, and it holds the newest
stepped sample back until a stop or the STREAM_LEN end takes it. While
``rx*_valid`` stays low, every stepped sample but the newest is therefore
read out, and samples still below the lanes' step threshold wait for more
input. A stop or an ENABLE clear ends the stream without further input:
with ``out_ready`` and ``sb_ready`` high, the word with ``out_last`` and the
end word (reason stop) appear within 64 core cycles of the end of the
write's access phase. If ``out_ready`` stays low
until the ring would be overrun (1,536 samples unread), the stream ends with
an end word of reason overrun, RING_OVR is set, and the control re-arms.

Sideband
--------

Each stream gives two sideband words, in order: a start word when the start
is decided, and an end word when the stream ends. ``sb_valid`` and
``sb_ready`` follow the valid and ready rule. The sideband holds one word; a
word that finds it still full is dropped and STATUS.SB_DROP is set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Start word (bit 47 = 0)
     - End word (bit 47 = 1)
   * - 47
     - 0
     - 1
   * - 46:45
     - 0
     - reason: 0 stop, 1 STREAM_LEN, 2 ring overrun, 3 flush
   * - 44:42
     - 0
     - 0
   * - 41:24
     - theta, the unwrapped fine CFO (18 bits signed, turns over 1,024
       samples, 2^16 is one turn)
     - 0
   * - 23:0
     - start index: the sample index of output sample 0, counted in sample
       steps since the last flush
     - number of output samples of the stream (saturates at 2^24 - 1)

Registers
---------

APB4, 32 bits, byte addresses. Unlisted addresses read 0 and ignore writes,
with no error. Bits outside a register's fields read 0 and ignore writes.
``pstrb`` is honoured per byte on RW registers and on the W1C bits of
STATUS.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52585359
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE: the control searches while set. bit 1 STOP: write 1 to
       end the current stream, reads 0
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bits 2:0 STATE (0 idle, 1 search, 2 plateau, 3 LTF search, 4 fine CFO,
       5 stream); bit 4 STREAMING; bit 8 FIFO_OVF; bit 9 RING_OVR; bit 10
       SB_DROP (bits 8 to 10 sticky, write 1 to clear)
   * - 0x00C
     - THRESH
     - RW
     - 0x0000E680
     - bits 7:0 THRESH_PLATEAU (default 128, 0.5); bits 15:8 THRESH_EDGE
       (default 230, 0.9)
   * - 0x010
     - MIN_POWER
     - RW
     - 0x00000100
     - bits 23:0, least Rc for the plateau test, in units of R bits 31:8
   * - 0x014
     - REF_OFFSET
     - RW
     - model's choice
     - bits 9:0, offset of the reference into the long symbol; it must
       leave the peak window closed before the fine-CFO window opens (rxsync
       specification, Cross-correlation and fine timing)
   * - 0x018
     - WINDOW
     - RW
     - 64
     - bits 6:0, half-width of the peak search, 1 to 127
   * - 0x01C
     - BACKOFF
     - RW
     - 16
     - bits 6:0; a value above 64 in bits 6:0 stores 64
   * - 0x020
     - STREAM_LEN
     - RW
     - 0
     - bits 23:0, samples per stream; 0 runs until a stop
   * - 0x024
     - START
     - RO
     - 0
     - start index of the last decided stream
   * - 0x028
     - CFO
     - RO
     - 0
     - theta of the last decided stream, sign-extended
   * - 0x02C
     - COARSE
     - RO
     - 0
     - bits 15:0, coarse angle of the last plateau whose edge was found,
       also when that packet was then abandoned; a plateau without an edge
       leaves it unchanged
   * - 0x034
     - STAT_PLATEAU
     - RW
     - 0
     - bits 15:0, plateaus found
   * - 0x038
     - STAT_START
     - RW
     - 0
     - bits 15:0, starts decided
   * - 0x03C
     - STAT_MISS
     - RW
     - 0
     - bits 15:0, plateaus that ended without a start
   * - 0x100 + 4w
     - REF[w]
     - RW
     - 0
     - taps 16w to 16w+15, two bits each (bit 2i: sign of I of tap 16w+i,
       bit 2i+1: sign of Q); w from 0 to XCORR_TAPS/16 - 1

An APB access takes at least four ``pclk`` cycles, since it crosses to the
core. The block starts an access on ``psel`` and raises ``pready`` only
after the crossing, when ``penable`` is high by the protocol, so it does not
read ``penable``. It ignores ``pprot`` and ``paddr[1:0]``, because every
register is a word. ``pslverr`` is set on an access that finds the core in reset; a write
then changes nothing, a read returns 0.

Detection statistics
~~~~~~~~~~~~~~~~~~~~

Firmware reads the three statistics counters to set THRESH and MIN_POWER
in the field, where false alarms and missed packets trade against each
other.

Each counter counts one kind of change of the control's state register
(STATUS.STATE). The counters compare the state register with its value of
the cycle before, so a change is counted one ``clk_core`` cycle after the
state register takes the new state.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts a change of STATE
     - Events
   * - STAT_PLATEAU
     - from search (1) to plateau (2)
     - a plateau found by the L-STF search
   * - STAT_START
     - from fine CFO (4) to stream (5)
     - a start decided, the same decision that updates START
   * - STAT_MISS
     - from plateau, LTF search or fine CFO (2, 3, 4) to idle or search (0, 1)
     - a plateau that ends without a decided start

A plateau ends as a miss for any of these reasons:

- the plateau test fails before it has held for 512 samples (a plateau too
  short);
- no entry of the 255 read back from the history passes the edge test;
- a flush, started by a sample FIFO overflow or by ``rst_sample_n``, ends the
  plateau, the LTF search or the fine-CFO step;
- ENABLE is cleared during the plateau, the LTF search or the fine-CFO step.

A stream is always ended from stream (5), so its end never counts. As a
result STAT_PLATEAU = STAT_START + STAT_MISS holds whenever the control has
been in idle, search or stream since the cycle before, provided no counter
has stopped at 0xFFFF or been written since the last core reset.

A flush drops the plateau test in flight. The flush begins in the core
cycle in which the control sees the synchronized sample reset or a lane's
overflow flag. At the end of that cycle the control returns to search (idle
with ENABLE clear), and it ignores the plateau test until the flush ends.
After any flush, whether from ``rst_sample_n``, a sample FIFO overflow or a
core reset, the control therefore reads search (idle with ENABLE clear),
and STAT_PLATEAU = STAT_START + STAT_MISS holds whenever STATE reads idle or
search, under the same provisos as above.

Bits 15:0 hold the count and bits 31:16 read 0. A count stops at 0xFFFF. A
write loads bits 15:0 with ``pstrb`` honoured per byte, so firmware clears a
counter by writing 0, and a test can start one near its end. Bits 31:16
ignore writes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A STATUS W1C write in the cycle in which the core sets the same bit
     - the bit stays set (the set wins)
   * - STOP written in the cycle in which a start is decided
     - the stop is ignored; a stop counts only while STREAMING is set
   * - ENABLE cleared during a stream
     - acts as a stop, then the control stays idle
   * - REF, THRESH, WINDOW, REF_OFFSET written while the control runs
     - taken at once; results of the packet in progress are then undefined,
       so write them with ENABLE clear
   * - BACKOFF written while a start is pending
     - the value in force at the decision is used
   * - STREAM_LEN written during a stream
     - taken at once; the stream ends by STREAM_LEN only if its count of
       samples has not yet reached the new value, else it runs until a stop,
       an overrun or a flush
   * - ENABLE set while a flush lasts (also in the flush that a core reset
       starts)
     - the control leaves idle when the flush ends
   * - ``out_ready`` low
     - the output FIFO fills, then read-out waits, then the stream ends by
       overrun as above
   * - ``sb_ready`` low
     - the word waits; a further word is dropped with SB_DROP
   * - sample FIFO overflow in any lane
     - all four lanes flushed, FIFO_OVF set, the stream (if any) ends with
       reason flush, the control returns to search
   * - A write to a statistics counter in the cycle in which the same
       counter counts
     - the write wins: written bytes take ``pwdata``, unwritten bytes keep the
       value before the count, and the count of that cycle is lost
   * - A read of a statistics counter in the cycle in which it counts
     - the read returns the value before the count
   * - A statistics counter at 0xFFFF when its event occurs
     - the counter stays at 0xFFFF
   * - sample FIFO overflow or ``rst_sample_n`` during a plateau, LTF search
       or fine-CFO step
     - STAT_MISS counts the plateau; no counter is cleared
   * - sample FIFO overflow or ``rst_sample_n`` during a stream
     - the stream ends with reason flush and no counter changes, because its
       start was already counted
   * - ENABLE cleared during a plateau, LTF search or fine-CFO step
     - the control goes to idle and STAT_MISS counts the plateau

Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Minimum length
     - Outcome
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - every core register and the control return to their reset values;
       ``out_valid`` and ``sb_valid`` low from the third ``clk_core`` edge
       after ``rst_core_n`` falls; the sample FIFOs' write sides are held
       flushed (``rx*`` data are dropped); APB accesses end with
       ``pslverr``; the reference taps and the three statistics counters
       read 0
   * - ``rst_sample_n``
     - 16 ``clk_sample`` cycles
     - the sample FIFOs are flushed, the control returns to search, a
       running stream ends with reason flush; registers keep their values.
       No statistics counter is cleared, but a plateau, LTF search or
       fine-CFO step that the flush ends counts in STAT_MISS
   * - ``presetn``
     - 16 ``pclk`` cycles
     - an APB access in flight is abandoned; the core completes a write that
       had already crossed, whole, or drops it; registers keep their values,
       the statistics counters included

The lengths are counted after the clock of the reset's own domain is running.
Each covers the two-stage synchronizer, the distribution stages to the lanes,
the handshake across the domain boundary and the open clock gates.

Until ``out_valid`` and ``sb_valid`` fall at the third ``clk_core`` edge of
a core reset, they keep their state. A word taken at one of those three
edges during a stream is a word of that stream, which then ends without an
end word. At power-up their state is random, so the demodulator must not
take words before the block's first core reset has lasted three cycles.

After the release of ``rst_core_n``, the core's ready flag passes the reset
synchronizer, two distribution stages and one register, then the two-stage
synchronizer into ``pclk``. An access whose setup phase ends at the first or
second ``pclk`` edge after the release ends with ``pslverr``, one that ends
at the third may, and from the fourth edge on every access completes.

Samples presented in the first 16 ``clk_sample`` cycles after the release
of ``rst_core_n`` or ``rst_sample_n`` may be dropped, at least the first
four. The lanes' write sides leave reset through the synchronizer, two
distribution stages and the lane's input register, and they stay flushed
until the flush handshake that each of the two resets starts has
completed. From the 17th cycle on every sample is taken, so a front end
that starts a packet at the release loses its first samples.

Lane ports
----------

Every lane port is registered at the lane boundary. The top registers each
gather and broadcast bit on its side.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``, ``clk_sample``
     - in
     - 1
     -
     - clocks
   * - ``core_reset``
     - in
     - 1
     - ``clk_core``
     - synchronous reset, active high
   * - ``sample_reset``
     - in
     - 1
     - ``clk_sample``
     - synchronous reset of the FIFO write side, active high
   * - ``rx_valid``, ``rx_data``
     - in
     - 1, 24
     - ``clk_sample``
     - samples of the chain
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 3, 32
     - ``clk_core``
     - REF word write, word ``cfg_addr``
   * - ``ctrl_frame``
     - in
     - 1
     - ``clk_core``
     - high in the first cycle of each frame
   * - ``ctrl_sample``
     - in
     - 1
     - ``clk_core``
     - with ``ctrl_frame``: a sample step
   * - ``ctrl_readout``
     - in
     - 1
     - ``clk_core``
     - with ``ctrl_frame``: a read-out step
   * - ``ctrl_flush``
     - in
     - 1
     - ``clk_core``
     - clears the FIFO read side, fill counter, sums and ring pointers
   * - ``ctrl_fine``
     - in
     - 1
     - ``clk_core``
     - with a sample step: the sample is in the fine-CFO window
   * - ``ctrl_start``, ``ctrl_read_start``
     - in
     - 1, 11
     - ``clk_core``
     - with ``ctrl_frame``: set the ring read pointer to sample
       ``ctrl_read_start`` (mod 1,536)
   * - ``ctrl_cos``, ``ctrl_sin``
     - in
     - 12, 12
     - ``clk_core``
     - with a read-out step: rotation of that sample
   * - ``corr_valid``
     - out
     - 1
     - ``clk_core``
     - one cycle for each sample step, at a fixed latency
   * - ``corr_p_i``, ``corr_p_q``, ``corr_r``
     - out
     - 24 each
     - ``clk_core``
     - P and R of the sample, held until the next ``corr_valid``
   * - ``corr_x``
     - out
     - 24
     - ``clk_core``
     - cross-correlation power of the sample
   * - ``corr_f_i``, ``corr_f_q``
     - out
     - 24 each
     - ``clk_core``
     - fine-CFO sum over the window so far; cleared by a sample step
       outside the window
   * - ``corr_level``
     - out
     - 5
     - ``clk_core``
     - FIFO level seen from the core, 0 to 16, never above the true level
   * - ``corr_overflow``
     - out
     - 1
     - ``clk_core``
     - the FIFO dropped a sample since the last flush
   * - ``derot_valid``, ``derot_data``
     - out
     - 1, 24
     - ``clk_core``
     - derotated sample of each read-out step, at a fixed latency
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - all
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - all
     - chains: 0 to 2 ``clk_core``, 3 ``clk_sample``

Scan
----

Chains 0 to 2 of the top are its own (two ``clk_core``, one ``pclk``). Lane k
takes chains 3 + 4k to 6 + 4k. In ``shift`` mode every port has 5 ns each
way. ``test_mode`` is held 0 in ``func``.

Pin order
---------

South edge, west to east: ``rx0_*``, under lane 0; ``rx1_*`` under lane 1;
then ``clk_sample``, ``clk_core``, ``out_*`` and ``sb_*`` at the centre; then
``rx2_*`` and ``rx3_*`` under lanes 2 and 3. Within each group, pins run
west to east in the order valid, ready (output and sideband groups),
``out_first`` and ``out_last`` (output group), then the data bits from bit 0
upward.

The APB pins on the north edge run in the order ``pclk``, ``presetn``,
``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``, ``pprot``,
``prdata``, ``pready``, ``pslverr``, each bus from bit 0 upward.

North edge, west to east, all on M7: lane 0's chains (``scan_in[3]`` to
``scan_in[6]``, then ``scan_out[3]`` to ``scan_out[6]``), each pin above the
lane's own pin of the same chain; lane 1's chains 7 to 10 in the same way;
then ``rst_core_n``, ``rst_sample_n``, ``pclk``, ``presetn``, the APB
signals, ``scan_en``, ``test_mode`` and the top's chains 0 to 2 (scan inputs,
then outputs); then lane 2's chains 11 to 14 and lane 3's chains 15 to 18
above their lanes. A lane's chain output thus reaches its pin over the lane
itself, inside the 400 ps that the functional mode allows every port.
East and west have no pins.
