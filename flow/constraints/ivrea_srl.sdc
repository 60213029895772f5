# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the scan enable is held low in the functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# task link, south edge
set task_inputs [get_ports {task_in_valid task_in_data[*] task_out_ready task_free_valid task_free_entry[*]}]
set task_outputs [get_ports {task_in_ready task_out_valid task_out_id[*] task_out_base[*] task_out_entry[*] task_out_error}]
set_input_delay {*}$clk_outside -max 440 $task_inputs
set_input_delay {*}$clk_outside -min 0 $task_inputs
set_output_delay {*}$clk_outside -max 440 $task_outputs
set_output_delay {*}$clk_outside -min 0 $task_outputs

# axi read master, north edge
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$clk_outside -max 600 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 600 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# read ports, east edge
set read_inputs [get_ports {rp*_valid rp*_addr[*]}]
set read_outputs [get_ports {rp*_ready rp*_rvalid rp*_rdata[*]}]
set_input_delay {*}$clk_outside -max 560 $read_inputs
set_input_delay {*}$clk_outside -min 0 $read_inputs
set_output_delay {*}$clk_outside -max 560 $read_outputs
set_output_delay {*}$clk_outside -min 0 $read_outputs

# texture pass-through, west in and east out
set_input_delay {*}$clk_outside -max 625 [get_ports {tex_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {tex_in[*]}]
set_output_delay {*}$clk_outside -max 625 [get_ports {tex_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {tex_out[*]}]

# apb slave, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# reset pins
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]

# both reset pins are asynchronous and end on a two-flop synchroniser. Bound
# the wire to the first stage by one core period and drop the hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. Only the apb request and acknowledge cross,
# with data held stable by the four-phase handshake for at least two sampling
# periods, so one core period bounds every crossing and hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# the scan ports carry no data in the functional mode, where the scan enable
# deselects every scan input and scan_out is not sampled. They get no budget
# and are bounded by one core period instead.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside 0 $core_chain_inputs
set_output_delay {*}$clk_outside 0 $core_chain_outputs
set_input_delay {*}$pclk_outside 0 [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_outside 0 [get_ports {scan_out[8]}]
set_max_delay 1250 -from [get_ports {scan_in[*]}]
set_max_delay 1250 -to [get_ports {scan_out[*]}]
