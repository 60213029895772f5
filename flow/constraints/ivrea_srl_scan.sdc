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

# the tester launches the scan enable with the core clock. Both clocks come
# from the tester at one period and phase in this mode, so its pclk loads are
# timed against pclk's edges.
set_input_delay {*}$clk_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
