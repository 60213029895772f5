# Both modes hold scan_en by case analysis, and repair_design skips a constant
# net, which would leave every scan flop and clock gate on one unbuffered net.
# The enable is freed for the rest of this stage, so that its tree is built and
# timed like any other input.
unset_case_analysis [get_ports scan_en]
