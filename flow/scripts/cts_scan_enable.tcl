# scan enable hold in the repair sessions
# The shift mode gives scan_en a minimum input delay of 0 against each clock
# (flow/constraints/ivrea_srl_scan.sdc), and checks the hold of its paths to
# the scan flops' SE pins and the clock gates' test enables against the
# clock of each load. The functional constraints, which these sessions read,
# hold scan_en constant and give it no delay, so those paths would not be
# repaired. Sourced after scan_en is freed, this gives it the shift mode's
# minimum delays, so that hold repair covers them; with no maximum delay they
# add no setup path at the functional period. Hold between clk and pclk is
# dropped here as in the shift mode, so each load is held against its own
# clock's delay.
set scan_enable_clk [at_mean_arrival clk]
set scan_enable_pclk [at_mean_arrival pclk]
set_input_delay {*}$scan_enable_clk -min 0 [get_ports scan_en]
set_input_delay {*}$scan_enable_pclk -min 0 -add_delay [get_ports scan_en]
