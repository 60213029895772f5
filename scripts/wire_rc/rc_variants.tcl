set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner libraries
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_db $results/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $results/$::env(STAGE).sdc

# pin layer M1 keeps the platform value
proc uniform_layer_rc { resistance capacitance via_resistance } {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach via {V1 V2 V3 V4 V5 V6 V7} {
    set_layer_rc -via $via -resistance $via_resistance
  }
}

# worst 100 endpoints of the global route estimate on 5_1_grt
set stream [open endpoints.txt r]
set endpoints [lrange [split [string trim [read $stream]] \n] 0 99]
close $stream

proc endpoint_slack {} {
  global endpoints
  set total 0.0
  set count 0
  set worst 1e9
  foreach endpoint $endpoints {
    set target [get_pins -quiet $endpoint]
    if { [llength $target] == 0 } {
      set target [get_ports -quiet $endpoint]
    }
    if { [llength $target] == 0 } {
      continue
    }
    set slack [get_property $target slack_max]
    if { ![string is double -strict $slack] } {
      continue
    }
    set total [expr $total + $slack]
    set worst [expr min($worst, $slack)]
    incr count
  }
  return [format "endpoints %d mean slack %.1f worst %.1f" $count [expr $total / max($count, 1)] $worst]
}

proc measure { label mode } {
  estimate_parasitics -$mode
  puts "variant $label $mode"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  puts "failing endpoints [sta::endpoint_violation_count max]"
  puts "worst 100 [endpoint_slack]"
  set pin [get_pins -quiet u_lookup/place9001/A]
  if { [llength $pin] > 0 } {
    report_checks -path_delay max -through $pin -fields {input_pins net fanout cap slew} \
      -digits 2 > stage_place9001_$::env(STAGE)_$label.rpt
  }
}

# platform values
source $platform/setRC.tcl
if { $::env(STAGE) eq "5_1_grt" } {
  measure platform_layers global_routing
}
measure platform_wire placement

# one value for every layer, with and without vias
if { $::env(STAGE) eq "5_1_grt" } {
  uniform_layer_rc 3.23151E-02 1.73323E-01 0
  measure uniform_platform_wire_no_vias global_routing
  source $platform/setRC.tcl
  uniform_layer_rc 3.23151E-02 1.73323E-01 1.72E-02
  foreach via {V4 V5} { set_layer_rc -via $via -resistance 1.18E-02 }
  foreach via {V6 V7} { set_layer_rc -via $via -resistance 8.20E-03 }
  measure uniform_platform_wire_with_vias global_routing
  source $platform/setRC.tcl
  foreach via {V1 V2 V3 V4 V5 V6 V7} {
    set_layer_rc -via $via -resistance 0
  }
  measure platform_layers_no_vias global_routing
}

# fitted values
source $platform/setRC.tcl
source layer_rc_extracted.tcl
if { $::env(STAGE) eq "5_1_grt" } {
  measure fitted_layers global_routing
}
measure fitted_wire placement

# fitted values per steiner um
source $platform/setRC.tcl
source wire_rc_placement.tcl
measure steiner_fitted_wire placement
