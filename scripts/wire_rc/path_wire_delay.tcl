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

read_db $results/5_1_grt.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $results/5_1_grt.sdc

proc path_end_pin { path_end } {
  return [get_full_name [[$path_end vertex] pin]]
}

proc write_net_table { file_name } {
  set stream [open $file_name w]
  puts $stream "net,type,wire_cap_ff,pins"
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if { $db_net eq "NULL" } {
      continue
    }
    set type [$db_net getSigType]
    if { $type ne "SIGNAL" && $type ne "CLOCK" } {
      continue
    }
    set cap [$net wire_capacitance [sta::cmd_scene] max]
    puts $stream "[$db_net getName],[string tolower $type],[format %.4f [expr $cap * 1e15]],[llength [$db_net getITerms]]"
  }
  close $stream
}

proc report_paths { mode endpoints } {
  puts "mode $mode"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -fields {input_pins net fanout cap slew} -digits 2 > paths_worst_$mode.rpt
  if { [llength $endpoints] > 0 } {
    set stream [open paths_endpoints_$mode.rpt w]
    close $stream
    foreach endpoint $endpoints {
      set target [get_pins -quiet $endpoint]
      if { [llength $target] == 0 } {
        set target [get_ports $endpoint]
      }
      report_checks -path_delay max -to $target \
        -fields {input_pins net fanout cap slew} -digits 2 >> paths_endpoints_$mode.rpt
    }
  }
}

# global route estimate
estimate_parasitics -global_routing
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  lappend endpoints [path_end_pin $path_end]
}
set stream [open endpoints.txt w]
puts $stream [join $endpoints \n]
close $stream
report_paths global_routing $endpoints
write_net_table nets_global_routing.csv

# global route layers and pin spread
set tech [ord::get_db_tech]
set stream [open nets_global_route_layers.csv w]
set columns {net hpwl}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] > 0 } {
    lappend columns [$layer getName]
  }
}
puts $stream [join $columns ,]
foreach db_net [[ord::get_db_block] getNets] {
  set type [$db_net getSigType]
  if { $type ne "SIGNAL" && $type ne "CLOCK" } {
    continue
  }
  set box [$db_net getTermBBox]
  set hpwl [expr [$box dx] + [$box dy]]
  set lengths [grt::route_layer_lengths $db_net]
  set row [list [$db_net getName] [ord::dbu_to_microns $hpwl]]
  set index 0
  foreach layer [$tech getLayers] {
    if { [$layer getRoutingLevel] > 0 } {
      lappend row [ord::dbu_to_microns [lindex $lengths $index]]
    }
    incr index
  }
  puts $stream [join $row ,]
}
close $stream

# placement estimate
estimate_parasitics -placement
report_paths placement $endpoints
write_net_table nets_placement.csv
