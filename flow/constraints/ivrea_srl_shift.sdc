# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the scan enable is not held by case analysis: its paths to the scan flops'
# SE pins and the clock gates' test enables are timed in this mode, against
# the input budget of ivrea_srl_scan.sdc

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

# the functional ports carry no data while the chains shift, because the scan
# enable deselects every D input and no output is sampled. They get no budget
# and are bounded by one shift period instead.
set core_inputs [get_ports -filter "direction == input" {task_* axi_* rp* tex_in[*]}]
set core_outputs [get_ports -filter "direction == output" {task_* axi_* rp* tex_out[*]}]
set apb_inputs [get_ports -filter "direction == input" {apb_*}]
set apb_outputs [get_ports -filter "direction == output" {apb_*}]
set_input_delay {*}$clk_outside 0 $core_inputs
set_output_delay {*}$clk_outside 0 $core_outputs
set_input_delay {*}$pclk_outside 0 $apb_inputs
set_output_delay {*}$pclk_outside 0 $apb_outputs
set_max_delay 10000 -from [concat $core_inputs $apb_inputs]
set_max_delay 10000 -to [concat $core_outputs $apb_outputs]

# reset pins
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]

# both reset pins are asynchronous and end on a two-flop synchroniser. Bound
# the wire to the first stage by one core period and drop the hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. Only the apb request and acknowledge cross,
# with data held stable by the four-phase handshake for at least two sampling
# periods, so one functional core period bounds every crossing and hold is not
# checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan ports
source flow/constraints/ivrea_srl_scan.sdc
