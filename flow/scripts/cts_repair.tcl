source $::env(PROJECT_DIR)/flow/scripts/cts_finish.tcl

# constraints with the built tree
# the port delays count from the mean arrival at the registers, which the
# constraints compute only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# the chains shift through the scan inputs, which the functional constraints
# switch off with scan_en. Freeing it here lets hold repair cover the shift
# paths too.
unset_case_analysis [get_ports scan_en]
source $::env(PROJECT_DIR)/flow/scripts/cts_scan_enable.tcl

# setup and hold repair at both corners
# with the platform's wire values this step read +3.2 ps in run rel1, and
# global route -376 ps; the fitted values read -131 ps on the same database.
source $::env(PROJECT_DIR)/flow/scripts/cts_wire_rc.tcl
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# the enables now drive every clone of their gate
repair_design_helper
repair_timing_helper -setup

# hold repair may use the kit's delay cells, which the platform bars with
# every other xp cell. HB4xp67 gives about 29 ps at the fast corner, against
# 11 ps for BUFx2 at 1.4 times its area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# hold buffers crowd the task queue FIFO, where the default reach of about
# 27 um left eight cells without a site (DPL-0036, run route3)
detailed_placement -max_displacement {80 60}
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
