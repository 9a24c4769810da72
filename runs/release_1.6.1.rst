Release 1.6.1
=============

Release 1.6.1 mends two faults of release 1.6's top, seen at its ports,
and signs off both levels at 0.800 ns. It is commit 40d8ba1, the
commit of run 55, whose ``make signoff`` from a clean checkout rebuilt
both levels. The lane's RTL is release 1.6's.

The faults
----------

The plateau and edge tests took a negative component of Pc as |Pc| - 1.
``mrc_combine`` formed each magnitude as the ones' complement of the
component, so the metric was short by 2/|Pc| of itself, more than the
2^-12 that the reference model allows whenever |Pc| < 2^13. A
noise-free case with Pc = (-476, 0) and Rc = 1,723 passes the specified
test by 0.196% at THRESH_PLATEAU 78 and gave no plateau. The magnitude is
now the two's complement one. ``vector_normalize`` keeps its ones'
complement, which there counts the redundant sign bits of a signed value
for a shift and is no magnitude.

Read-out stopped six samples short while the input paused, and a stop
then never ended the stream. ``sync_control`` allowed a read-out step
only while six or more stepped samples were unread, and a stream ends by
a stop only through a read-out step, so a STOP or an ENABLE clear in a
pause waited for more input with STATUS at 0x015. Read-out now keeps the
newest stepped sample back and takes it when a stop or the STREAM_LEN end
marks the step as the stream's last (rxsync specification, Data flow). The
lanes' rings serve the newest samples from their bypasses.

The top bench's ``registers`` run failed at 0.800 ns on every RTL, since
its write-meets-count trials counted core cycles from the ``pclk`` edge
that starts a write, 12.5 core periods before the edge at which the design
samples it. The trials now count from the sampling edge and keep every
trial and check (testbench document, Writes that meet a count).

Tests
-----

Both new tests are in the top bench's existing runs: the plateau case in
``noise`` and the pauses with a STOP, an ENABLE clear and a STREAM_LEN end
in ``ordering`` (testbench document, Read-out in a pause and Plateau test
near its threshold). On release 1.6's RTL both runs fail in the sign-off's
bench check, with lines such as::

   plateau case with THRESH 78: 0 start words, expected 1
   pause 0: last word read while paused is line 6266, expected 6269 to 6271 with line 6272 the last driven
   STOP in a pause: out_last after -1 cycles and end word after -1 cycles of CTRL 00000003, limit 64 (-1: none in 20000)
   STOP in a pause: STATUS 00000015, expected STATE 1 without STREAMING
   ENABLE clear in a pause: STATUS 00000015, expected STATE 0 without STREAMING
   STREAM_LEN end in a pause: no end after 2 lines beyond the last sample (line 5372)

On the mended RTL all twelve runs pass, the word with ``out_last`` and the
end word coming one cycle after the write's access phase. The sign-off's
mutant draw catches 27 of 30 (one set aside) and 20 of 20 in control
logic; coverage is 99.04% of lines and 98.45% of branches (bench check on
6c5bb5d, the bench's commit).

Layout runs
-----------

The RTL change took the top through the whole flow again. Three targets
that release 1.6 met failed on the way, each for a cause of its own.

Stage margin (run 48). The top's hold repair after the tree padded the
output FIFO's SRAM address path from the lane 3 capture registers and left
it at +4.2 ps, which the global-route repair lifted to +34.3 ps routed:
30.1 ps apart, against 25. The hold repair now keeps the setup margin, as
the setup repair does (run 49: +32.9 ps after the tree, +38.2 ps routed).
The lane's layout moves with it (25,176 cells against 25,178).

Layer RC (runs 49 to 51). Run 49's main route read M4 capacitance 9.4%
above the top's fitted value. Round one of the fit's draws, routed with
release 1.6's file, rewrote it; the main route then read M6 8.5% off
(run 50). Round two's draws, routed with that file, moved M6 by 3.8%,
within the 5% that keeps a file, so the file held a fit from routes made
with another file. Round two's fit went in (``FIT_LEVELS=rxsync
FIT_TOLERANCE=0``), and round three's draws leave it as it is. Run 51's
route lies within 3.0% per layer and 2.34% on the 200 worst paths.

Port skew (runs 51 to 54). Sign-off's clocks check failed on run 51:
seven out_data registers 52.8 ps behind the port registers' mean (limit
40). Their clock gate stood 49 um away, at the edge of the demodulator's
region, and the tree builder's buffer for them at the region's other
edge, because the legalizer keeps every cell outside a region's group out
of the region. Moving the gates alone left them at the region's edge;
moving them into the region's group (run 52) left the tree's buffers
outside, 42.0 ps. The tree stage now removes the demodulator's regions
before it builds and sets each gate of port registers at their centroid
(run 54): the port registers' clocks spread over 8 ps on the flow's
parasitics, and the clocks check passes. Opening the lanes' capture
regions as well (run 53) left one of the 200 worst paths, an NCO count
into a clock gate enable through weak drivers, 7.23% off extraction, so
those regions stay.

.. list-table::
   :header-rows: 1

   * - Top, flow figures
     - Run 48
     - Run 51
     - Run 54
   * - setup after the tree / routed (ps)
     - +4.2 / +34.3
     - +41.5 / +35.4
     - +37.5 / +34.7
   * - hold at FF (ps)
     - +5.8
     - +9.5
     - +6.5
   * - worst layer RC, paths
     - not judged
     - 3.0%, 2.34%
     - 4.7%, 3.25%
   * - port skew at sign-off (limit 40 ps)
     - not run
     - 52.8 ps
     - met
   * - idle power at 0.909 ns (bound 23.42 mW)
     - 23.345 mW
     - 23.258 mW
     - 23.239 mW
   * - cells
     - 28,275
     - 27,936
     - 27,558

Sign-off
--------

Run 55: a clean clone of 40d8ba1 beside the locked limits, with
``build/`` an empty folder, ran ``make signoff``. It rebuilt both levels
byte for byte as run 54's main build (DEF and GDS of both levels).

- ``rxsync_lane``: SIGNOFF PASS (29 passed), and SIGNOFF PASS (29) with
  ``--release`` on the same build, in a folder of its own.
- ``rxsync``: SIGNOFF PASS (31 passed; not applicable: frozen, antenna,
  rebuilt), record 18 of 18 and faults 2 of 2. ``--release`` was not run
  on the top.

Top figures at sign-off: setup +36.9 ps and hold +6.6 ps, block power
175.08 mW (the top's own 24.38 mW, own logic 5.66 mW), IR drop 0.92% on
VDD and 0.64% on VSS, mutants 27 of 30 and 20 of 20 in control logic,
coverage 99.04% of lines and 98.45% of branches, every gate-level run
passing on both netlists. Lane: +29.6 / +9.3 ps, 37.68 mW, IR 0.39%,
mutants 29 of 30 and 18 of 20.

The project's own scripts of run 55's ``make signoff`` were still running
when this record was written. The project's own scripts on run 54's main build, whose
layouts are the same, all passed: floorplan and scan targets of both
levels, scan shift (19 chains), SLVT share and stage margin (lane 7.5 ps,
top 2.8 ps), layer RC (lane M5 4.1%, paths 3.62%; top M4 4.7%, paths
3.25%), flat timing (SS +33.5 / +10.8 ps, FF +201.9 / +5.3 ps), the top's
IR (VDD 0.97%, VSS 1.47%), the four-state simulation, the start-latency
probe (every run BENCH PASS), the ECO stage on a missed clock, the spare
checks, the power breakdowns with their bad inputs, and the idle power,
23.24 mW at 0.909 ns and 23.52 mW at 0.800 ns.

CI on a clean clone of 0ba338d, whose design, flow and checks 40d8ba1
keeps, with an empty home and ``CI=true``: ``ci: 4 passed, 0 failed`` in
39 minutes, the top's mutants check (2,351 s) the longest part.

Not checked, and weaknesses
---------------------------

- No stop in a pause reaches the ring's even-sample bypass: in a pause the
  steps come in pairs, so the newest stepped sample is always odd. The
  bench reports the parity it could not reach and does not fail.
- The top bench's twelve runs took 61 s together in the bench check on
  this machine, over the 40 s that the sign-off advises; release 1.6's
  bench took 64 s in the same check beside another build.
- The top's ``--seed 2`` draw of mutants was not finished in this
  release. Two survivor arguments of earlier draws (testbench document,
  Mutant survivors) rested on read-out staying six samples behind the
  writer and no longer hold; they are not argued again.
- The peak tracker decides a start on a window of zero power, taking its
  first line, as the plateau case shows; the specification sets no least
  power there.
- The limits on samples dropped after a reset, on APB accesses after a
  core reset and on REF_OFFSET, XCORR_TAPS and WINDOW that the interface
  and the specification now state are derived from the RTL's stages, not
  measured by a test of this release.
