set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set clk_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# chains 0 to 7 on clk
set_input_delay {*}$clk_outside -max 5000 $clk_chain_inputs
set_input_delay {*}$clk_outside -min 0 $clk_chain_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_chain_outputs
set_output_delay {*}$clk_outside -min 0 $clk_chain_outputs

# chain 8 on pclk
set_input_delay {*}$pclk_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[8]}]

# the scan enable has the same budget against each clock, so that its paths
# to the test enables of each clock are checked for hold against that clock's
# edges. The clocks are asynchronous, so each delay also reaches the other
# clock's loads across the crossing, which keeps a bound and no hold check.
# For the scan enable that bound is one shift period, as for the functional
# ports in this mode, instead of the crossings' one core period, which its
# budget alone would exceed. It covers its paths to the loads of the same
# clock too, in place of their setup check.
set_input_delay {*}$clk_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {clk pclk}]
