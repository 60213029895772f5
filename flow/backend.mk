# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# the tree is built down to the clock gates and leaf buffers of
# cts_gates.tcl, in leaves of up to 6 of them within 15 um. The default
# clustering took 30 within 50 um, and a leaf buffer's input wire then cost
# up to 90 ps at SS on route4's placement.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -clk_nets {clk_root pclk} -sink_clustering_size 6 -sink_clustering_max_diameter 15
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_repair.tcl

# timing repair after the tree
# the flow's own repair runs before the constraints know the tree, so it is
# skipped and redone in the post hook with the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(PROJECT_DIR)/flow/constraints/ivrea_srl.sdc
export HOLD_SLACK_MARGIN = 5

# global route
# the stock 30 rounds of congestion reduction left one gcell over at the tag
# RAM pairs on the first tree (run cts4), still falling when stopped.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_clock_rules.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_congestion.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_reports.tcl
