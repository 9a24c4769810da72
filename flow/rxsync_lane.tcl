# rxsync_lane settings

# Synthesis
set top rxsync_lane
set synth_effort medium

# Wire estimates
# Signals of a lane run mostly on M2 to M4, clocks on M4 and M5.
set signal_wire_layers {M3 M4}
set clock_wire_layers {M4 M5}

# Floorplan
set utilization 0.53
# The outline frozen at RTL freeze (rxsync specification, Floorplan): the top
# is built around it, so a later synthesis changes the starting utilization
# and not the outline
set frozen_die {108.648 112.320}
set core_margin 1.08
set sram_channel 8.0
set sram_halo 1.0
# SRAM origins on a common multiple of the row height and the M4 pitch, so
# that their M4 pins stay on track
set sram_grid 2.16
set pin_layer M5
set pin_corner_space 2.0
set rx_pin_pitch 0.96

# SRAM row, west to east: master, orientation and the place of the
# instance among those of its master, sorted by name (history SRAM first,
# then the three ring banks)
set sram_row {
    {fakeram7_256x32 MY 0}
    {fakeram_256x64  R0 0}
    {fakeram_256x64  MY 1}
    {fakeram_256x64  R0 2}
    {fakeram_256x64  R0 3}
}

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.216
set strap_pitch 5.4
set strap_offset 1.35
# The top's M8 straps cross the lanes here, in lane coordinates.
set top_strap_pitch 10.8
set top_strap_offset 2.7
set top_strap_width 2.0

# Routing
# The lane owns M1 to M5. M1 carries the cells' own pins and the rails, so
# signals route from M2 up.
set signal_layers M2-M5
set clock_layers M4-M5

# Placement
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_L

# Spare clusters
# A grid over the logic below the SRAM row: name, columns, rows and the box
# in um. At 26.6 x 17.0 um every point of the box lies within 15.8 um of a
# cluster's centre.
set spare_regions {
    {core 4 4 {1.08 1.08 107.568 69.12}}
}
# A change may detour a wire by 5% of the core period, 40 ps at 0.800 ns
set spare_reach 17.7

# Scan: three chains on the core clock, one on the sample clock
set scan_chains {
    {clk_core 0}
    {clk_core 1}
    {clk_core 2}
    {clk_sample 3}
}
# The scan enable is held constant in both modes, so repair never sees its
# slew. Upper levels drive a stronger cell, as at the top. A fanout of 24
# left 343 ps of slew at the leaf buffers' inputs at SS, over the 320 ps
# limit, so each buffer drives 16.
set scan_enable_fanout 16
set scan_enable_buffer BUFx4_ASAP7_75t_L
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
# Port paths need their registers within 30 ps of the mean arrival, so the
# tree gets no more skew than that.
set clock_max_skew 30
set clock_max_slew 45
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set setup_margin 10
# Sign-off picks the reference register of the port budgets at each
# corner alone and read port hold up to 6 ps below the flow's figure, and
# flat timing reads hold inside a lane a few ps worse than the lane alone.
set hold_margin 10
# The ECO stage repairs routed hold below this floor, not only below zero,
# since flat timing reads hold inside a lane a few ps worse than the lane
# alone.
set eco_hold_floor 5
# Routed setup slack stays within this of the figure after the tree.
set stage_margin 25
