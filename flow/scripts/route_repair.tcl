# repair with global-route parasitics
# the flow's own repair after global route legalises with the default reach
# of about 27 um, which failed twice in the task queue FIFO (DPL-0036, runs
# route3 and route4), so it is skipped and done here with a reach of 80 x 60 um.

# legalisation that keeps the clock tree in place
# every legalisation here moved clock tree cells that the tree step had
# placed: in run rel4 258 of its 2,518 buffers, inverters and gates moved
# (up to 22.5 um), and each move sent the cell's clock nets back to the
# incremental global route. In run rel5 the last slew pass moved the write
# clock buffer of tag RAM 2 by one row; its input net clknet_5_22_0_clk_root
# was routed again around the crowded area with 190.7 um of wire (95.3 um in
# rel4), partly on M2 and M3, and its leaf clknet_leaf_269_clk_root came
# 91 ps later at SS. That put u_task_queue.u_fifo entry 4 at 69.0 ps from the
# port registers' mean (the limit is 62.5) and read setup -53.9 ps and hold
# -4.4 ps at the gate. So the tree's cells (every cell on a clock net other
# than the registers and macros) are LOCKED while the new and resized cells
# are legalised, and PLACED again after it.
proc clock_tree_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

proc legalise_around_clock_tree {} {
  set locked {}
  foreach inst [clock_tree_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 962 "Clock tree cells held in place during legalisation: [llength $locked]."
  detailed_placement -max_displacement {80 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# slew and load with the scan enable free
# the constraints hold scan_en at 0, and repair_design skips a constant net
# (the placement step frees the enable for that reason), so the enable's
# tree was repaired only at placement.
# In run rel5 sign-off found 14 pins over the slew limit at FF (worst
# 0.3336 ns), all on one enable net of u_dma/u_program_buffer (72 clock gate
# SE pins on a BUFx16f), while this step had read no pin over. Slew and load
# are therefore repaired and judged with scan_en free, and its case set again
# for timing.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design_helper
  set_case_analysis 0 [get_ports scan_en]
}

# scan enable nets split by location
# on rel5's routed block that enable net (72 loads over 28 x 19 um) read
# 0.334 ns at the clock gates' SE pins at FF with 30.2 fF of wire, of which
# 82 um on M2 and M3, against 0.150 ns on its global-route estimate with
# 29.0 fF: its wire resistance, not its load, made the slew, so no repair
# margin on the estimate covers it. Of the 527 nets of the enable's tree on
# rel5's global route, 29 had more than 32 loads. The enable is static in
# both modes, so each such net is split by location into groups of at most
# 32 loads, each behind a buffer at its group's centre.
proc scan_enable_nets {} {
  set nets {}
  set seen [dict create]
  set todo [list [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]]
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      if {[string match "BUF*" $master] || [string match "INV*" $master] || [string match "HB*" $master]} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend todo [get_nets -of_objects $output]
        }
      }
    }
  }
  return $nets
}

proc pin_location { pin } {
  set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
  return [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

# halves a list of pins along its longer side until each part has at most
# limit pins
proc bisect_pins { pins limit } {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set placed {}
  foreach pin $pins {
    lappend placed [list {*}[pin_location $pin] $pin]
  }
  set xs [lmap item $placed {lindex $item 0}]
  set ys [lmap item $placed {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap item [lsort -real -index $axis $placed] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect_pins [lrange $sorted $half end] $limit]]
}

proc split_scan_enable_nets { limit cell } {
  set buffers 0
  set split 0
  foreach net [scan_enable_nets] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $limit} {
      continue
    }
    incr split
    foreach group [bisect_pins $loads $limit] {
      set xs [lmap pin $group {lindex [pin_location $pin] 0}]
      set ys [lmap pin $group {lindex [pin_location $pin] 1}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
      incr buffers
      insert_buffer -buffer_cell $cell -load_pins $group -location [list $x $y] \
        -buffer_name scan_enable_split_$buffers -net_name scan_enable_split_net_$buffers
    }
  }
  utl::info FLW 963 "Scan enable nets over $limit loads: $split, split behind $buffers buffers."
}

proc report_electrical { file_name } {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $file_name
  set_case_analysis 0 [get_ports scan_en]
}

# clock nets routed again where the global route detoured them
# the global router routes the clock nets first, but its rounds that remove
# overflow rip up and detour them like any other net. In run rel6 the
# initial global route gave clknet_5_22_0_clk_root 189.8 um of wire for a
# 78.7 um box (down to the core's lower edge, under RAM bank 15, and up
# again) and the root net clknet_0_clk_root 188.7 um for 70.1 um; the tree
# cells are held in place after it, so these routes stayed, and on that
# global route the port registers spread 67.1 ps at SS (limit 62.5) with a
# mean arrival of 375.4 ps. Routed again after the first global route, 14
# such nets (trial reroute1, on rel6's clock tree) brought the spread to
# 30.0 ps and the mean arrival to 336.2 ps.
#
# A net's wire is read from its guides: each guide box is one gcell wide
# across its run, so its longer side less its shorter one is the run's
# length, and a via stack counts nothing. A net is detoured when that wire
# exceeds 1.3 times its pins' half perimeter by more than 15 um.
proc net_wire_and_box { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return {0.0 0.0}
  }
  set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set wire 0.0
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set wire [expr {$wire + (max([$rect dx], [$rect dy]) - min([$rect dx], [$rect dy])) / 1000.0}]
  }
  return [list $wire $box]
}

proc clock_net_detours { limit } {
  set detours {}
  set total 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [net_wire_and_box $net] wire box
    set total [expr {$total + $wire}]
    set excess [expr {$wire - 1.3 * $box}]
    if {$excess > $limit} {
      lappend detours [list [$net getName] $wire $box $excess]
    }
  }
  return [list [lsort -real -decreasing -index 3 $detours] $total]
}

# the incremental global route routes a changed net again only when one of
# its pins has moved to another gcell, so each net's driver is moved by 3 um
# (towards the core's middle) and the nets are routed; then the drivers go
# back and the nets are routed again from their own pins, against the usage
# of every other net.
proc reroute_by_driver { names } {
  set block [ord::get_db_block]
  set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  set moved {}
  global_route -start_incremental
  foreach name $names {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set shift [expr {$x < $middle ? 3000 : -3000}]
    $inst setLocation [expr {$x + $shift}] $y
    lappend moved [list $inst $x $y]
  }
  global_route -end_incremental
  global_route -start_incremental
  foreach entry $moved {
    lassign $entry inst x y
    $inst setLocation $x $y
  }
  global_route -end_incremental
  return [llength $moved]
}

# one round: a second one on rel6's clock tree (trial reroute1) gave the 8
# nets left over the limit the same routes, which follow their 11 to 19 pins
proc reroute_clock_detours { stage } {
  lassign [clock_net_detours 15.0] detours total
  set before [llength $detours]
  if {$before == 0} {
    utl::info FLW 995 [format "Clock nets detoured %s: 0, clock wire %.1f um." $stage $total]
    return 0
  }
  set worst [lindex $detours 0]
  reroute_by_driver [lmap entry $detours {lindex $entry 0}]
  lassign [clock_net_detours 15.0] detours total_after
  utl::info FLW 995 [format "Clock nets detoured %s: %d (worst %s, %.1f um for a %.1f um box);\
    routed again: %d left, clock wire %.1f um against %.1f um." \
    $stage $before {*}[lrange $worst 0 2] [llength $detours] $total_after $total]
  foreach entry [lrange $detours 0 9] {
    utl::info FLW 996 [format "Clock net over the limit %s: %s, %.1f um for a %.1f um box." $stage {*}[lrange $entry 0 2]]
  }
  return [llength $detours]
}

# nets of failing paths routed again where the global route detoured them
# the same rounds detour signal nets. On rel6's repaired global route (trial
# reroute2) the 1,000 worst setup endpoints below 0 ran through 35 nets over
# the limit above, most of them in u_lookup/u_refcount (u_lookup/net19299:
# 182.4 um for a 59.9 um box); routed again as above, 30 of them came under
# it, and setup went from -86.3 to +12.6 ps, TNS from -20.5 ns to 0, with
# hold from +15.0 to -4.5 ps, which the passes below repair.
proc reroute_path_detours { stage slack_limit } {
  set names {}
  set block [ord::get_db_block]
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$slack_limit * 1e-12}]] {
    foreach pin [[$end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [$db_pin getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$db_pin getNet]
      if {$net eq "NULL" || [$net getName] in $names} {
        continue
      }
      lassign [net_wire_and_box $net] wire box
      if {$wire - 1.3 * $box > 15.0} {
        lappend names [$net getName]
      }
    }
  }
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {[llength $names] == 0} {
    utl::info FLW 997 [format "Detoured nets on paths below %.0f ps %s: 0, setup %.1f ps." $slack_limit $stage $setup_before]
    return
  }
  reroute_by_driver $names
  set left 0
  foreach name $names {
    lassign [net_wire_and_box [$block findNet $name]] wire box
    if {$wire - 1.3 * $box > 15.0} {
      incr left
    }
  }
  estimate_parasitics -global_routing
  utl::info FLW 997 [format "Detoured nets on paths below %.0f ps %s: %d, routed again: %d left;\
    setup %.1f ps before, %.1f ps after, hold %.1f ps." $slack_limit $stage [llength $names] $left \
    $setup_before [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# the two reroutes above are switched by ROUTE_DETOUR_REROUTE (flow/config.mk).
# Their first whole run, route8 (runs/rel7.rst), read setup -27.5 ps and 6
# pins over the slew limit before detailed routing, where the flow without
# them (rel6, same tree) read -86.2 ps and none, and reached sign-off's limits
# after the swaps (run rel6b). The release flow keeps them off until a whole
# run with them passes; off, this stage runs as in rel6.
set reroute_detours [expr {[info exists ::env(ROUTE_DETOUR_REROUTE)] && $::env(ROUTE_DETOUR_REROUTE) == 1}]
if {$reroute_detours} {
  reroute_clock_detours "after the global route"
}

source $::env(PROJECT_DIR)/flow/scripts/cts_wire_rc.tcl
estimate_parasitics -global_routing
if {$reroute_detours} {
  reroute_path_detours "after the global route" 20
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_electrical $::env(REPORTS_DIR)/5_1_grt_electrical_before.rpt

# margins carried into detailed routing
# on run rel1's routed block the slews of the pins over the limit were 0.85 to
# 1.05 times their global-route estimate, and one output's load rose from
# under the limit to 25.4 fF against 23.0. Setup lost 35 ps from the estimate
# to the extracted block.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 15
set ::env(SETUP_SLACK_MARGIN) 20
repair_design_with_scan_enable
global_route -start_incremental
legalise_around_clock_tree
# after a legalisation: insert_buffer legalises its buffer with the detailed
# placer's grid, which a session builds at its first detailed_placement
# (before it, insert_buffer stopped with a floating point exception)
split_scan_enable_nets 32 BUFx6f_ASAP7_75t_R
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
global_route -start_incremental
legalise_around_clock_tree
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# slew and load again after timing repair
# in run rel1 the timing repair's clones and hold buffers left 103 pins over
# the slew limit (up to 582 ps), the same pins that sign-off found; one of
# them, u_lookup/place9001/A, was the 233.6 ps stage of the worst routed path.
estimate_parasitics -global_routing
report_electrical $::env(REPORTS_DIR)/5_1_grt_electrical_timing.rpt
repair_design_with_scan_enable

# input hold at the fast corner
# the written constraints count the port budgets from the register that the
# tree step found nearest the mean clock arrival. The routed tree moves the
# registers' arrivals: on run rel1's routed block that register was clocked
# 23 ps after the mean at FF, and sign-off read -15.5 ps on 137 inputs into
# u_dma/u_beat_fifo where this step had seen its margin. Each input path
# short of the margin, that register's offset here and 10 ps for the routed
# tree gets a delay cell at its register. In run rel2 the offset read here
# (21.2 ps at the fast corner) was 4.6 ps more than on the routed block
# (16.6 ps), so the offset alone already covers the routed tree; the 25 ps
# that rel2 added placed 630 cells, and 10 ps is left for the input wires.
set constraints [open $::env(RESULTS_DIR)/4_cts.sdc]
set text [read $constraints]
close $constraints
set port_hold_margin 10.0
source /opt/signoff/sdc.tcl
set hold_cells 0
foreach clock {clk pclk} {
  set pattern {set_input_delay \S+ -clock \[get_clocks \{CLOCK\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]}
  if {![regexp [string map [list CLOCK $clock] $pattern] $text -> reference]} {
    utl::error FLW 970 "No minimum input delay of $clock with a reference pin in 4_cts.sdc."
  }
  lassign [::clock_arrival::measure $clock] name registers means
  if {![dict exists $means fast]} {
    utl::error FLW 975 "No fast corner among [dict keys $means]."
  }
  set offset ""
  dict for {pin corners} $registers {
    if {[get_full_name $pin] eq $reference} {
      set offset [expr {([dict get $corners fast] - [dict get $means fast]) * 1e12}]
    }
  }
  if {$offset eq ""} {
    utl::error FLW 971 "Reference pin $reference of $clock is no register clock pin."
  }
  set target [expr {max($offset, 0.0) + $::env(HOLD_SLACK_MARGIN) + $port_hold_margin}]
  utl::info FLW 972 [format "%s: reference %s is %+.1f ps off the mean at the fast corner; input hold target %.1f ps." \
    $clock $reference $offset $target]

  # a port's minimum delay is written on a line of its own with -min, or,
  # where the minimum and maximum are equal (the scan inputs), on one line
  # with neither -min nor -max
  set inputs {}
  set pattern {^set_input_delay \S+ -clock \[get_clocks \{CLOCK\}\] (.*)\[get_ports \{([^\}]+)\}\]$}
  foreach line [split $text \n] {
    if {[regexp [string map [list CLOCK $clock] $pattern] $line -> options port]
        && ![regexp {(^|\s)-max(\s|$)} $options]} {
      lappend inputs $port
    }
  }
  if {![llength $inputs]} {
    utl::error FLW 976 "No minimum input delay of $clock on a port in 4_cts.sdc."
  }
  utl::info FLW 977 "$clock: [llength $inputs] inputs with a minimum input delay."
  set inputs [get_ports $inputs]

  foreach round {1 2} {
    set short {}
    foreach path [find_timing_paths -path_delay min -corner fast -from $inputs -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $target] {
      lappend short [$path pin] [expr {[$path slack] * 1e12}]
    }
    if {![llength $short]} {
      break
    }
    foreach {endpoint slack} $short {
      set setup [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0]
      if {$setup ne "" && [$setup slack] * 1e12 < 60.0} {
        utl::warn FLW 973 [format "%s: hold %.1f ps, setup %.1f ps too small for a delay cell." \
          [get_full_name $endpoint] $slack [expr {[$setup slack] * 1e12}]]
        continue
      }
      set cell [expr {$target - $slack > 15.0 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
      set location [[sta::sta_to_db_inst [$endpoint instance]] getLocation]
      incr hold_cells
      insert_buffer -buffer_cell $cell -load_pins [list $endpoint] \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name input_hold_$hold_cells -net_name input_hold_net_$hold_cells
    }
    estimate_parasitics -global_routing
  }
}
utl::info FLW 974 "Inserted $hold_cells delay cells on input paths."

global_route -start_incremental
legalise_around_clock_tree
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_inputs.rpt

# setup again after legalisation
# in run rel1 the timing repair ended at -7.9 ps and the block read -75.1 ps
# once its cells were legalised and their nets routed. Cloning is left out
# here, since clones had overloaded their drivers' nets.
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing_helper -setup -skip_gate_cloning

# pins over their slew and load limits in a report of report_check_types
proc electrical_violators { file_name } {
  set stream [open $file_name]
  set text [read $stream]
  close $stream
  set slew_pins 0
  set load_pins 0
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max slew} $line]} {
      set kind slew
    } elseif {[regexp {^max capacitance} $line]} {
      set kind load
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$kind eq ""} {
        utl::error FLW 979 "Violation before any check heading in $file_name."
      }
      incr ${kind}_pins
    }
  }
  return [list $slew_pins $load_pins]
}

# slew, load and hold until the routed estimate holds
# each repair_design judges the nets of its new buffers on their Steiner
# estimate; in run rel2 the last pass left 51 pins over the limit once those
# nets were routed (u_dma/u_load_fifo net11225, 40 loads on a BUFx5 26 um
# away), and the setup repair before it had taken hold from its margin to
# -10.1 ps. Slew repair in turn takes load off registers' outputs, so their
# scan inputs see hold afresh: on rel2's global-route database a slew pass
# after hold repair took u_lookup/state[58][0] SI from +2.1 to -17.9 ps.
# And in run rel3, whose passes repaired slew alone after one hold repair,
# u_lookup/release_ok went from +20.3 ps after the setup repair to -54.1 ps
# at the gate. So each pass repairs slew and load, then setup (no cloning)
# and hold, routes the changed nets and judges all four again: at least
# twice, since the second pass takes the first one's new nets under the
# margin on their routed estimate (on rel1's routed block slews were up to
# 1.05 times that estimate), and up to 4 times.
#
# The passes repair with wider margins than the repair before them. On
# rel3's global-route database (read again in a session of its own) the two
# pins that sign-off found furthest over the slew limit read 249 ps
# (u_store/u_crossbar/u_half_west/_3304_/A, SS) and 230 ps
# (u_lookup/_17379_/A, FF), and 320.8 and 324.1 ps on the routed block: 1.29
# and 1.41 times, where the 15% margin allows 1.18. The two hold endpoints
# that sign-off found at FF read +5.3 ps (bank 2's RAM, wd_in[51]) and
# +6.8 ps (u_lookup/state[75][1] SI) there, and -3.6 and -3.1 ps routed: 8.9
# and 9.9 ps lost. Hence a slew margin of 30% and a hold margin of 15 ps.
set ::env(SLEW_MARGIN) 30
set ::env(HOLD_SLACK_MARGIN) 15
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -global_routing
  if {$reroute_detours} {
    reroute_path_detours "before pass $pass" $::env(SETUP_SLACK_MARGIN)
  }
  repair_design_with_scan_enable
  estimate_parasitics -global_routing
  repair_timing_helper -setup -skip_gate_cloning
  repair_timing_helper -hold
  global_route -start_incremental
  legalise_around_clock_tree
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt
  estimate_parasitics -global_routing
  report_electrical $::env(REPORTS_DIR)/5_1_grt_electrical_pass$pass.rpt
  lassign [electrical_violators $::env(REPORTS_DIR)/5_1_grt_electrical_pass$pass.rpt] slew_pins load_pins
  set setup_pass [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_pass [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 978 [format "Pass %d: %d pins over the slew limit, %d over the load limit, setup %.1f ps, hold %.1f ps." \
    $pass $slew_pins $load_pins $setup_pass $hold_pass]
  if {$pass >= 2 && $slew_pins + $load_pins == 0 && $setup_pass >= 0.0 && $hold_pass >= 0.0} {
    break
  }
}

# slew and load alone, while pins are over: the last pass's repair_design can
# leave a new buffer's net that it judged on its Steiner estimate over the
# limit on the routed one, and no pass follows to see it. In run rel4 the
# fourth pass ended with setup +20.3 ps and hold +14.8 ps but 31 pins over,
# 28 of them on one new net of u_task_queue.u_fifo (42 loads on a BUFx5,
# 480 ps), which came out of detailed routing at 450 ps. One such pass on
# rel4's global-route database (trial tail5) left no pin over, setup
# +20.3 ps and hold +13.0 ps, with 13 cells added.
for {set tail 1} {$tail <= 3 && $slew_pins + $load_pins > 0} {incr tail} {
  estimate_parasitics -global_routing
  repair_design_with_scan_enable
  global_route -start_incremental
  legalise_around_clock_tree
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt
  estimate_parasitics -global_routing
  report_electrical $::env(REPORTS_DIR)/5_1_grt_electrical_tail$tail.rpt
  lassign [electrical_violators $::env(REPORTS_DIR)/5_1_grt_electrical_tail$tail.rpt] slew_pins load_pins
  utl::info FLW 978 [format "Slew and load pass %d after the closing passes: %d pins over the slew limit,\
    %d over the load limit, setup %.1f ps, hold %.1f ps." $tail $slew_pins $load_pins \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
check_placement

# the incremental routes of the passes reroute nets through congested gcells,
# clock nets among them, so the clock nets are counted again (not routed
# again, which would move hold after its last repair)
lassign [clock_net_detours 15.0] detours clock_wire
set clock_detours [llength $detours]
utl::info FLW 998 [format "Clock nets over the detour limit before detailed routing: %d, clock wire %.1f um." \
  $clock_detours $clock_wire]

# figures before detailed routing
# detailed routing should start with setup at SS at least the setup margin,
# hold at least 0 at both corners and no pin over its slew or load limit; the
# flow reports them and goes on.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_electrical $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst [expr {[sta::worst_slack_cmd min] * 1e12}]
lassign [electrical_violators $::env(REPORTS_DIR)/5_1_grt_electrical.rpt] slew_pins load_pins
set gate [open $::env(REPORTS_DIR)/5_1_grt_gate.txt w]
puts $gate [format "setup_ss_ps %.1f target %.1f" $setup_worst $::env(SETUP_SLACK_MARGIN)]
puts $gate [format "hold_ps %.1f target 0.0" $hold_worst]
puts $gate "slew_pins $slew_pins target 0"
puts $gate "load_pins $load_pins target 0"
puts $gate "input_delay_cells $hold_cells"
puts $gate "clock_nets_detoured $clock_detours"
puts $gate "met [expr {$setup_worst >= $::env(SETUP_SLACK_MARGIN) && $hold_worst >= 0.0 && $slew_pins == 0 && $load_pins == 0}]"
close $gate
