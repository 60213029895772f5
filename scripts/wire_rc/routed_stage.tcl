set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner libraries
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_db $::env(DATABASE)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(RESULTS)/5_route.sdc
read_spef $::env(SPEF)

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -through [get_pins u_lookup/place9001/A] \
  -fields {input_pins net fanout cap slew} -digits 2

# the buffer, its input and output nets
set buffer [[ord::get_db_block] findInst u_lookup/place9001]
puts "buffer [[$buffer getMaster] getName] at [$buffer getLocation]"
foreach iterm [$buffer getITerms] {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set box [$net getTermBBox]
  puts "pin [[$iterm getMTerm] getName] net [$net getName] type [$net getSigType] pins [llength [$net getITerms]] hpwl [ord::dbu_to_microns [expr [$box dx] + [$box dy]]] box [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  report_net -digits 2 [$net getName]
}

# same endpoints as the global route comparison
set stream [open endpoints.txt r]
set endpoints [split [string trim [read $stream]] \n]
close $stream
set stream [open paths_endpoints_routed_$::env(LABEL).rpt w]
close $stream
foreach endpoint $endpoints {
  set target [get_pins -quiet $endpoint]
  if { [llength $target] == 0 } {
    set target [get_ports -quiet $endpoint]
  }
  if { [llength $target] == 0 } {
    continue
  }
  report_checks -path_delay max -to $target \
    -fields {input_pins net fanout cap slew} -digits 2 >> paths_endpoints_routed_$::env(LABEL).rpt
}
