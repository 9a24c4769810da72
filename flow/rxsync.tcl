# rxsync settings

# Synthesis
set top rxsync
set synth_effort medium
set blocks {rxsync_lane}

# Wire estimates
# The top's long wires run on M6 and M7 over the lanes.
set signal_wire_layers {M4 M5}
set clock_wire_layers {M6 M7}

# Floorplan
# The die is about 2.4 times as wide as it is high. Lanes stand 4 um from
# the south edge, 12 um apart at most, and the band above them must hold
# the 84 um output SRAMs.
set aspect_ratio 2.4
set core_margin 1.08
set lane_edge_space 4.0
set lane_channel 12.0
set lane_halo 1.0
set lane_grid 0.432
set band_least_height 86.0
set sram_channel 8.0
set sram_halo 1.0
# SRAM origins on a common multiple of the row height and the M4 pitch, so
# that their M4 pins stay on track
set sram_grid 2.16
set output_sram fakeram_256x128
set history_sram fakeram_256x64
set pin_layer M7
set rx_pin_layer M5
set pin_corner_space 4.0

# Power grid
set rail_width 0.018
set strap_width 0.216
set strap_pitch 5.4
set strap_offset 1.35
# M8 and M9 straps are as wide as the kit allows (M8.W.5 and M9.W.5). M9
# repeats at the M8 pitch, because the chip's grid feeds each M9 strap only
# every feed_pitch along it.
set m8_width 2.0
set m8_pitch 10.8
set m9_width 2.0
set m9_pitch 10.8
set stack_rows 4
# The chip's grid feeds each M9 strap at points this far apart.
set feed_pitch 50.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60
# Boundary registers in regions (flow/boundary_regions.tcl), in um: each
# lane's capture registers in a band this high along the lane's north
# edge, and the demodulator's registers in the rows between the south edge
# and the lanes, in runs of capture_run and port_run pins, each run's over
# its pins give or take the margin (rxsync specification, Boundary
# registers and idle power). The clock tree's skew bound below goes with
# them.
set boundary_registers 1
set capture_band_height 5.4
set capture_margin 4.0
set capture_run 24
set port_run 24
set port_buffer BUFx2_ASAP7_75t_L

# Spare clusters
# Over the placed logic: a row along the lanes' capture registers at the
# foot of the band, grids west and east of the SRAMs and below the history
# SRAM, a column in the channel between lanes 1 and 2 (the output bus's
# repeaters) and clusters at the port registers under the lanes (west to
# east), the demodulator's under lanes 1 and 2 among them. Each entry gives
# name, columns, rows and the box in um. With the boundary registers in
# their regions the logic west of the SRAMs spreads to 150 um, so the west
# grid starts at 145 um, and foot1 reaches 242 um over the demodulator's
# registers.
set spare_regions {
    {strip 14 1 {1.08 117.4 477.792 122.0}}
    {west 3 3 {145.0 125.0 200.0 205.2}}
    {below 1 2 {196.0 121.0 218.0 162.0}}
    {east 4 3 {258.0 125.0 350.0 205.2}}
    {channel 1 4 {233.496 4.05 245.376 116.37}}
    {foot0 1 1 {47.0 1.08 70.0 4.05}}
    {foot1 3 1 {167.0 1.08 242.0 4.05}}
    {foot2 2 1 {242.0 1.08 312.0 4.05}}
    {foot3 1 1 {408.0 1.08 432.0 4.05}}
}
# A change may detour a wire by 5% of the core period, 40 ps at 0.800 ns
set spare_reach 17.7

# Scan: two chains on the core clock, one on the APB clock. The few
# sample-clock flops of the top lead the APB chain behind a lockup latch.
set scan_chains {
    {clk_core 0}
    {clk_core 1}
    {pclk 2}
}
set scan_guests {
    {clk_sample 2}
}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_enable_fanout 24
# The scan enable is held constant in both modes, so repair never sees its
# slew. With BUFx4 throughout, the top's trees reached 353 ps at the upper
# levels and 336 ps at the leaves at SS, against a limit of 320.
set scan_enable_buffer BUFx6f_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
# The constant test controls that get a buffer tree of their own, and the
# largest span (width plus height, in um) of the loads of one buffer. The
# span splits the few loads of test_mode, spread over the level, between
# buffers: a chain of HB1xp67 across the top gave 0.48 ns at SS.
set constant_controls {scan_en test_mode}
set control_tree_span 120
# Longest wire, in um, between two buffers of such a tree above its leaves
set control_repeater_distance 100

# Clock tree and repair, in ps
# The tree builder balances the top's flops against each lane's internal
# latency, which the lane's timing views give at its clock pins. It keeps
# about 52 ps back for what legalizing and routing may add, so a bound of
# 30 ps had it balance with 91 to 105 buffers above the leaves once the
# boundary registers stood at the lane edges and the pins, and the top's
# idle power rose above its bound (runs 42 to 45). With 45 ps it used 82
# and the idle power came out at 23.28 mW (run 46).
set clock_max_skew 45
set clock_max_slew 45
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set setup_margin 10
# Sign-off picks the reference register of the port budgets at each
# corner alone and read port hold up to 6 ps below the flow's figure, and
# flat timing reads hold inside a lane a few ps worse than the lane alone.
set hold_margin 10
# The ECO stage repairs routed hold below this floor, not only below zero:
# flat timing read hold at the lanes' sample inputs 4.4 ps below the
# top's own figure.
set eco_hold_floor 5
# Routed setup slack stays within this of the figure after the tree.
set stage_margin 25
