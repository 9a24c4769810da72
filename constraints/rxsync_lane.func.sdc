# rxsync_lane, functional mode

# Core clock
create_clock -name clk_core -period 800 [get_ports clk_core]

# Sample clock
create_clock -name clk_sample -period 3125 [get_ports clk_sample]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test controls
# The reset bypass is off in the functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
if {![info exists no_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Boundary budgets
#
# Every lane port but rx_* has a flop behind it on both sides. Such a path
# has 800 - 30 = 770 ps from flop to flop. The top takes 550 ps of it (its
# flop and the channel route to the farthest lane), which leaves the lane
# 220 ps between its pin and its flop, across the SRAM row. The same 550 ps
# holds on clk_sample. rx_* come straight from the top's pins, 4 um below
# the lane, so they carry the top's 1.4 ns budget and 50 ps of route.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set sample [at_mean_arrival clk_sample]

set core_inputs [get_ports {core_reset cfg_* ctrl_* scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 550 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {corr_* derot_* scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 550 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set sample_inputs [get_ports {sample_reset scan_in[3]}]
set_input_delay {*}$sample -max 550 $sample_inputs
set_input_delay {*}$sample -min 0 $sample_inputs

set_input_delay {*}$sample -max 1450 [get_ports rx_*]
set_input_delay {*}$sample -min 0 [get_ports rx_*]

set_output_delay {*}$sample -max 550 [get_ports {scan_out[3]}]
set_output_delay {*}$sample -min 0 [get_ports {scan_out[3]}]

# Clock crossings
#
# The sample FIFO crosses by Gray pointers through synchronizers and by FIFO
# words that the synchronized pointer qualifies. Each direction is bounded
# to one core period of data delay, whatever the clock latencies.

# Write pointer, FIFO words, flags and the sample reset into the core clock
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Read pointer and the core reset back to the sample clock
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Asynchronous clocks have no hold relation into the core clock.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation into the sample clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
