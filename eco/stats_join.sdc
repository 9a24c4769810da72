# Statistics patch, synthesized alone (times in ps)

# The new flops hang on existing leaves of the clock tree, whose latencies
# differ by up to 60 ps near the patch, and the synthesis estimate reads the
# patch's wires and the 5% derate about 40% short: the uncertainty holds 350 ps for
# both beside the clock's own 30 ps.
create_clock -name clk_core -period 909 [get_ports clk]
set_clock_uncertainty 380 [get_clocks clk_core]

# Register outputs of release 1.1, one flop and a short wire away
set_input_delay 100 -clock clk_core [get_ports {reset_n state_n* access_n access_write_n access_addr_n* access_wdata_n* access_strb_n*}]

# The read multiplexer of release 1.1 ends late, so the join must be one gate deep
set_input_delay 200 -clock clk_core [get_ports read_value*]
set_output_delay 100 -clock clk_core [get_ports read_joined*]
