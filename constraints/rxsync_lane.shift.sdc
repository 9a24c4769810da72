# rxsync_lane, scan shift

# Shift clocks, 100 MHz on both clock pins
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_sample -period 10000 [get_ports clk_sample]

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
# The reset bypass is on during shift, so scan controls the resets.
set_case_analysis 1 [get_ports test_mode]
# Scan shift is on throughout this mode.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
if {![info exists no_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets: half the shift period each way on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set sample [at_mean_arrival clk_sample]

set core_inputs [get_ports {core_reset cfg_* ctrl_* scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

set core_outputs [get_ports {corr_* derot_* scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set sample_inputs [get_ports {sample_reset rx_* scan_in[3]}]
set_input_delay {*}$sample -max 5000 $sample_inputs
set_input_delay {*}$sample -min 0 $sample_inputs

set_output_delay {*}$sample -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$sample -min 0 [get_ports {scan_out[3]}]

# Clock crossings
#
# The tester drives every clock pin in phase during shift, so paths between
# the clocks keep the full shift period as their bound. The trees are
# balanced only within a clock, and shift captures through SI within one
# clock.

# No hold relation is kept into the core clock from the sample tree.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# No hold relation is kept into the sample clock from the core tree.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
