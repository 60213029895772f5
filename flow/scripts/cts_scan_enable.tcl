# scan enable hold in the repair sessions
# The shift mode times scan_en from the tester's clock edge with a minimum
# input delay of 0 (flow/constraints/ivrea_srl_scan.sdc). The functional
# constraints, which these sessions read, hold scan_en constant and give it
# no delay, so its paths to the scan flops' SE pins and the clock gates' test
# enables would not be repaired. Sourced after scan_en is freed, this gives
# it the shift mode's minimum delay against each clock, so that hold repair
# covers those paths; with no maximum delay they add no setup path at the
# functional period. Both clocks run at the tester's period and phase in the
# shift mode, while the functional constraints drop hold between clk and
# pclk, so the pclk loads get a delay of their own against pclk.
set scan_enable_clk [at_mean_arrival clk]
set scan_enable_pclk [at_mean_arrival pclk]
set_input_delay {*}$scan_enable_clk -min 0 [get_ports scan_en]
set_input_delay {*}$scan_enable_pclk -min 0 -add_delay [get_ports scan_en]
