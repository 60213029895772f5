# functional mode at each corner with extracted parasitics
# the final report reads the parasitics once for all corners, which leaves the
# fast corner a few ps off, so they are read again for each corner. The scan
# enable was freed for hold repair after the tree and is held low again here.
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -digits 1 > $::env(REPORTS_DIR)/6_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -digits 1 > $::env(REPORTS_DIR)/6_hold_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 >> $::env(REPORTS_DIR)/6_setup_$corner.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $::env(REPORTS_DIR)/6_hold_$corner.rpt
}
report_tns -max -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
