First placement of both levels
==============================

Both levels were taken through placement from a clean checkout of commit
70dab70 (``make lane top``), the lane first and then the top with the
placed lane's views. Figures are at SS with 5% OCV derates, 30 ps setup and
8 ps hold uncertainty, scan flops stitched and clock gates in, with ideal
clocks and typical-only SRAM views derated by 10%, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - placed cells
     - 22,188
     - 25,499 (own)
   * - starting utilization
     - 53.0%
     -
   * - placed utilization
     - 56.6%
     - 57.5%
   * - outline
     - 108.6 x 112.3 um
     - 478.9 x 206.3 um (2.32:1)
   * - WNS / TNS, func
     - +15.1 / 0 ps
     - -34.7 / -34.7 ps
   * - hold, func
     - +1.5 ps
     - -6.4 ps
   * - hold, shift
     - +1.7 ps
     - -28.0 ps
   * - SLVT share
     - 22.5%
     - 6.9%

The lane meets setup. Its worst paths are inside the cross-correlator's
squarer and the derotator's multiplier::

    u_xcorr.correlation[10]   u_xcorr.cross_product[21]             15.09
    u_derotate.input_sin[4]   u_derotate.u_product.qq_low[17]      34.35

The top's one failing endpoint is the registered core reset driving the
output FIFO's read pointer across the band::

    u_reset_distribution.core_reset   u_out_align_fifo.read_ptr[2]  -34.71
    u_cordic.g_stage[1]...out_y[29]   u_cordic.g_stage[2]...out_y[29] 10.22

Both levels are within the 45 ps (5% of the period) allowed at this stage.
The reset net's fan-out is left to the repair after the clock tree. Hold
misses before the tree are expected and are repaired there.

Before and after
----------------

An earlier placement of the top, on the RTL before the output handshake was
registered, missed by 37.7 ps (TNS -231.9 ps), with every miss starting at
the port ``out_ready``::

    out_ready   u_out_align_fifo.stored[8]                -37.7
    out_ready   u_out_align_fifo.g_bank[0]...addr_in[4]   -15 to -20

The transfer is now captured in one flop before it reaches the FIFO's
counters, the SRAM address and the clock gate, and the worst ``out_ready``
path has +268 ps. The same placement showed the lanes' scan outputs missing
their 400 ps functional-mode output budget on the way to pins at the east
end of the north edge (``u_lane0/scan_out[0]`` to ``scan_out[3]``, -31.9 ps);
the pin order is being changed so that each lane's scan pins stand above
that lane.

.. list-table::
   :header-rows: 1

   * - Top, func, SS
     - WNS (ps)
     - TNS (ps)
   * - before (RTL of 1b1f939, flow in progress)
     - -37.7
     - -231.9
   * - after (70dab70)
     - -34.7
     - -34.7

Not run at this stage: the fast corner, the clock tree, routing and any
sign-off check of the layout. The pictures ``runs/rxsync_place.png`` and
``runs/rxsync_lane_place.png`` were drawn by ``make top-picture`` and
``make lane-picture`` (flow/picture.tcl) on this run and scaled down.
