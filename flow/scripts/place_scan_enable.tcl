# both modes hold scan_en by case analysis, and repair_design skips a constant
# net, which would leave every scan flop and clock gate on one unbuffered net.
# the enable is freed for the rest of this stage, so that its tree is built
# like that of any other high-fanout net.
unset_case_analysis [get_ports scan_en]

# input buffer of the scan enable
# global placement buffers every input port, but it left scan_en alone while
# the constraints held it constant, and the shift mode's constraints now time
# it, so the port would meet the test enables with no buffer between. Run
# rel9's final database had the port on a hold buffer and two clock gates'
# test enables.
set scan_enable_port [[ord::get_db_block] findBTerm scan_en]
set scan_enable_loads [[$scan_enable_port getNet] getITerms]
if {[llength $scan_enable_loads] != 1
    || ![string match BUF* [[[[lindex $scan_enable_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -net [get_nets [[$scan_enable_port getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns [lindex [$scan_enable_port getFirstPinLocation] 1]] \
                    [ord::dbu_to_microns [lindex [$scan_enable_port getFirstPinLocation] 2]]] \
    -buffer_name scan_en_input -net_name scan_en_buffered
  utl::info FLW 953 "Input buffer scan_en_input inserted at scan_en before [llength $scan_enable_loads] loads."
}
