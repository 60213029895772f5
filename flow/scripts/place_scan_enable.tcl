# both modes hold scan_en by case analysis, and repair_design skips a constant
# net, which would leave every scan flop and clock gate on one unbuffered net.
# the enable is freed for the rest of this stage, so that its tree is built
# like that of any other high-fanout net.
unset_case_analysis [get_ports scan_en]
