# rxsync, functional mode

# Core clock
create_clock -name clk_core -period 800 [get_ports clk_core]

# Sample clock
create_clock -name clk_sample -period 3125 [get_ports clk_sample]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set sample [at_mean_arrival clk_sample]
set apb [at_mean_arrival pclk]

# Sample streams
set_input_delay {*}$sample -max 1400 [get_ports {rx0_* rx1_* rx2_* rx3_*}]
set_input_delay {*}$sample -min 0 [get_ports {rx0_* rx1_* rx2_* rx3_*}]

# Demodulator interface
set_input_delay {*}$core -max 400 [get_ports {out_ready sb_ready}]
set_input_delay {*}$core -min 0 [get_ports {out_ready sb_ready}]
set_output_delay {*}$core -max 400 [get_ports {out_valid out_data* out_first out_last sb_valid sb_data*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data* out_first out_last sb_valid sb_data*}]

# APB
set_input_delay {*}$apb -max 5000 [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set_input_delay {*}$apb -min 0 [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set_output_delay {*}$apb -max 5000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr}]

# Scan ports, each on the clock of the flops next to it. The APB chain
# starts with the top's few sample-clock flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[7] scan_in[8]
    scan_in[9] scan_in[11] scan_in[12] scan_in[13] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[7]
    scan_out[8] scan_out[9] scan_out[11] scan_out[12] scan_out[13] scan_out[15] scan_out[16] scan_out[17]}]
set sample_scan_in [get_ports {scan_in[2] scan_in[6] scan_in[10] scan_in[14] scan_in[18]}]
set sample_scan_out [get_ports {scan_out[6] scan_out[10] scan_out[14] scan_out[18]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$sample -max 400 $sample_scan_in
set_input_delay {*}$sample -min 0 $sample_scan_in
set_output_delay {*}$sample -max 400 $sample_scan_out
set_output_delay {*}$sample -min 0 $sample_scan_out
set_output_delay {*}$apb -max 400 [get_ports {scan_out[2]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[2]}]

# Reset pins
# Each reset pin has the default port budget, so that the timer sees its
# paths, and the bound below is what holds. The budget counts from the APB
# tree, the shallowest, for all three. The bound ignores the capture clock
# but not the reference of the budget, and the core tree's mean latency
# (about 450 ps at SS, since it waits for the lanes' own) left about 40 ps
# of it between pin and synchronizer.
set_input_delay {*}$apb -max 400 [get_ports {rst_core_n rst_sample_n presetn}]
set_input_delay {*}$apb -min 0 [get_ports {rst_core_n rst_sample_n presetn}]
# Each reset pin is asynchronous to every clock and enters through its
# reset synchronizer, so its paths are bounded to one core period.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_sample_n presetn}]
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n presetn}]

# Clock crossings
#
# Resets, flushes and APB requests cross between the clocks through
# synchronizers and request and acknowledge pairs. Each direction is
# bounded to one core period of data delay, whatever the clock latencies.

# Core reset and flush requests into the sample clock
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Sample reset and flush acknowledge into the core clock
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Register read data and acknowledge into the APB clock
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# APB request, address and write data into the core clock
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# The APB chain's lockup latch hands the sample-clock flops on to the APB flops.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation into the sample clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Asynchronous clocks have no hold relation into the core clock.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation into the APB clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation into the core clock.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation into the APB clock.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks pclk]
