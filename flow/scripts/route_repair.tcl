# repair with global-route parasitics
# the flow's own repair after global route legalises with the default reach
# of about 27 um, which failed twice in the task queue FIFO (DPL-0036, runs
# route3 and route4), so it is skipped and done here with a reach of 80 x 60 um.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/5_1_grt_electrical_before.rpt
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement {80 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
global_route -start_incremental
detailed_placement -max_displacement {80 60}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
