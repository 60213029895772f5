# Detailed routing of the timing ECO, from the database that
# flow/scripts/eco_timing.tcl saved after its global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_placed.odb 5_3_eco_placed.sdc
set block [ord::get_db_block]

# every signal wire is routed again from the guides
# with the wires of the 9,257 changed and neighbouring nets destroyed and the
# rest kept, the router's first pass of run route6 had reached 1.5 million
# violations at 70% of the die after 17 minutes (eco2 on route1: 34,196 at the
# end of its first pass, then a stop on pins without access points). Every net
# keeps its global-route guide, so the whole block is detailed-routed again as
# in the flow's own routing step.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 935 "Destroyed the wires of $destroyed nets; all are routed again from their guides."

# the router's settings as in the flow's routing step
set_propagated_clock [all_clocks]
set drt_args ""
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "The ECO left unrouted nets."
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
