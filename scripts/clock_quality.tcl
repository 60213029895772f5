proc fail {message} {
  puts stderr "clock_quality: $message"
  puts "CLOCKQ error"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# machine-readable lines follow the tables
set figures {}
proc figure {name value {unit ""}} {
  global corner figures
  set key ${name}_$corner
  if {$unit ne ""} {
    append key _$unit
  }
  lappend figures "FIGURE $key $value"
}

proc ps {value} {
  format %.1f $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

set root [file normalize [file dirname [info script]]/..]
set db [setting CLOCK_DB]
set spef [setting CLOCK_SPEF none]
set mode [setting CLOCK_MODE func]
set tree_clock [setting CLOCK_NAME clk]
set corner [string toupper [setting CLOCK_CORNER]]
set corner [string map {SLOW SS TYPICAL TT FAST FF WC SS TC TT BC FF} $corner]
if {$corner ni {SS TT FF}} {
  fail "corner '$::env(CLOCK_CORNER)' is none of SS, TT, FF (slow, typical, fast)"
}
if {![file isfile $db]} {
  fail "database '$db' not found"
}
if {$spef ne "none" && ![file isfile $spef]} {
  fail "parasitics '$spef' not found"
}

# mode constraints, macros and budgeted ports from the sign-off configuration
set reader {
import sys, tomllib
root, mode = sys.argv[1], sys.argv[2]
config = tomllib.load(open(f"{root}/signoff/ivrea_srl.toml", "rb"))
limits = tomllib.load(open(f"{root}/{config['include']}", "rb"))
modes = {entry["name"]: entry for entry in config["mode"]}
for path in modes[mode]["sdc"]:
    print("sdc", f"{root}/{path}")
for macro in config.get("macro", []):
    print("macro", macro["name"])
for port in limits["timing"]["port"]:
    if mode not in port.get("modes", [mode]):
        continue
    for key, direction in (("input_ns", "input"), ("output_ns", "output")):
        if key in port:
            print("port", direction, port["name"])
print("slew_limit", limits.get("limits", {}).get("clock_slew_ps", ""))
}
if {[catch {exec python3 -c $reader $root $mode} answer]} {
  fail "sign-off configuration not read: $answer"
}
set sdc_files {}
set macro_names {}
set budgeted {}
set slew_limit ""
foreach line [split $answer "\n"] {
  switch [lindex $line 0] {
    sdc { lappend sdc_files [lindex $line 1] }
    macro { lappend macro_names [lindex $line 1] }
    port { lappend budgeted [lrange $line 1 2] }
    slew_limit { set slew_limit [lindex $line 1] }
  }
}
if {![llength $sdc_files] || ![llength $budgeted]} {
  fail "mode $mode has no constraints or no port budgets"
}

# sign-off's clock bars for this kit: clock-pin slew at most 60 ps at the
# typical corner, and port registers within 5% of the period (at least 30 ps)
# of the mean arrival.
if {$slew_limit eq ""} {
  set slew_limit 60
}
set window_share 0.05
set window_floor_ps 30

# libraries of the corner, all three flavours, and the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# the releases are the platform's, since the kit ships a later SIMPLE_RVT_FF too
set cell_libs {}
foreach flavour {LVT RVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set lib $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$release
    if {![file isfile $lib]} {
      fail "cell library $lib not found"
    }
    lappend cell_libs $lib
  }
}
suppress_message STA 1212
foreach lib $cell_libs {
  read_liberty $lib
}
foreach name $macro_names {
  read_liberty $lib_dir/$name.lib
}

read_db $db
set block [ord::get_db_block]

# clock network of the tree clock, walked down from its port
# every sink remembers the nearest clock gate above it, and every buffer its
# depth below the port.
set clock_port [$block findBTerm $tree_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "no clock port $tree_clock"
}
set sinks {}
set tree_buffers {}
set clock_gates {}
set dummy_loads 0
set depth_max 0
set todo [list [list [$clock_port getNet] ungated 0]]
while {[llength $todo]} {
  lassign [lindex $todo end] net gate depth
  set todo [lrange $todo 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
      dict set sinks $name/[[$iterm getMTerm] getName] [list $gate [$master isBlock]]
      continue
    }
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      if {$output eq "NULL"} {
        incr dummy_loads
        continue
      }
      dict set tree_buffers $name [expr {$depth + 1}]
      set depth_max [expr {max($depth_max, $depth + 1)}]
      lappend todo [list $output $gate [expr {$depth + 1}]]
    } elseif {[string match ICG* $master_name]} {
      dict set clock_gates $name [expr {$depth + 1}]
      if {$output ne "NULL"} {
        lappend todo [list $output $name [expr {$depth + 1}]]
      }
    } else {
      fail "cell $name ($master_name) in the clock network is no buffer, inverter, clock gate or register"
    }
  }
}
if {![dict size $sinks]} {
  fail "clock $tree_clock reaches no register"
}
if {![dict size $tree_buffers]} {
  fail "no clock tree: $tree_clock reaches [dict size $sinks] clock pins through no buffer"
}

# parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef ne "none"} {
  read_spef $spef
  set parasitics "extracted, read from $spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route saved in the database"
} else {
  # the tree step estimates clock wires on M5, so the same is done here
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement (the database holds no global route), clock wires on M5"
}

set ::clock_tree_built 1
foreach file $sdc_files {
  source $file
}

# clock arrival of each register, midway between early and late, as the port
# budgets count it
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set register_pins {}
set register_clock_pin {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set inst [$pin instance]
    if {[[sta::sta_to_db_inst $inst] getMaster] eq "NULL"} {
      fail "no master for [get_full_name $inst]"
    }
    dict set register_pins [get_full_name $pin] [list [get_name $clock] $pin [[[sta::sta_to_db_inst $inst] getMaster] isBlock]]
    dict set register_clock_pin [get_full_name $inst] [get_full_name $pin]
  }
}
if {[llength [all_registers -fall_clock [all_clocks]]]} {
  fail "registers on a falling clock edge are not handled"
}

puts "Clock quality of $db"
puts "  corner $corner, mode $mode, parasitics $parasitics"
puts ""

# port registers
puts "Port registers (first after a budgeted input, last before a budgeted output)"
puts [format "  %-6s %9s %9s %9s %9s %9s %9s %14s" clock registers "mean all" "mean port" min max worst "outside window"]
set port_names {}
foreach entry $budgeted {
  lassign $entry direction pattern
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq $direction} {
      dict set port_names [get_full_name $port] $direction
    }
  }
}
set port_registers {}
set windows {}
dict for {name direction} $port_names {
  set port [get_ports $name]
  if {$direction eq "input"} {
    set found [get_fanout -from $port -flat -endpoints_only -trace_arcs enabled]
  } else {
    set found [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled]
  }
  foreach pin $found {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [get_full_name [$pin instance]]
    if {![dict exists $register_clock_pin $inst]} {
      continue
    }
    set key [dict get $register_clock_pin $inst]
    if {![lindex [dict get $register_pins $key] 2]} {
      dict set port_registers [lindex [dict get $register_pins $key] 0] $key 1
    }
  }
}
if {![dict size $port_registers]} {
  fail "no port registers found"
}
foreach clock [lsort [dict keys $port_registers]] {
  set all_arrivals {}
  dict for {key entry} $register_pins {
    lassign $entry register_clock pin macro
    if {$register_clock eq $clock && !$macro} {
      lappend all_arrivals [arrival $pin]
    }
  }
  set center [mean $all_arrivals]
  set reference [mean_clock_arrival $clock]
  if {abs($reference - $center) > 0.05} {
    fail "mean arrival of $clock is [ps $center] ps here and [ps $reference] ps in the constraints' helper"
  }
  set period [get_property [get_clocks $clock] period]
  set window [expr {max($window_share * $period, $window_floor_ps)}]
  dict set windows $clock $window
  set arrivals {}
  set worst 0.0
  set worst_name ""
  set outside 0
  foreach key [dict keys [dict get $port_registers $clock]] {
    set time [arrival [lindex [dict get $register_pins $key] 1]]
    lappend arrivals $time
    set offset [expr {$time - $center}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $key
    }
    if {abs($offset) > $window} {
      incr outside
    }
  }
  lassign [spread $arrivals] low port_mean high
  puts [format "  %-6s %9d %9s %9s %9s %9s %9s %8d of %d" $clock [llength $arrivals] [ps $center] [ps $port_mean] \
    [ps $low] [ps $high] [ps $worst] $outside [llength $arrivals]]
  puts "         window +-[ps $window] ps around the mean of all [llength $all_arrivals] registers; worst $worst_name"
  figure port_registers_$clock [llength $arrivals]
  figure clock_arrival_mean_$clock [ps $center] ps
  figure port_arrival_mean_$clock [ps $port_mean] ps
  figure port_arrival_min_$clock [ps $low] ps
  figure port_arrival_max_$clock [ps $high] ps
  figure port_skew_$clock [ps [expr {abs($worst)}]] ps
  figure port_registers_outside_$clock $outside
}
puts ""

# clock slew at the registers' clock pins; sign-off judges it at TT
set over 0
set worst 0.0
set worst_name ""
set checked 0
dict for {key entry} $register_pins {
  lassign $entry clock pin macro
  if {$macro} {
    continue
  }
  incr checked
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_name $key
  }
  if {$slew > $slew_limit} {
    incr over
  }
}
set tree_worst 0.0
set tree_worst_name ""
foreach name [concat [dict keys $tree_buffers] [dict keys $clock_gates]] {
  foreach mterm {A CLK} {
    set pin [sta::find_pin $name/$mterm]
    if {$pin eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $tree_worst} {
      set tree_worst $slew
      set tree_worst_name [get_full_name $pin]
    }
  }
}
puts "Clock slew (limit $slew_limit ps, judged at TT)"
puts [format "  register clock pins %6d   over the limit %5d   worst %s ps at %s" $checked $over [ps $worst] $worst_name]
puts [format "  buffer and gate inputs          worst %s ps at %s" [ps $tree_worst] $tree_worst_name]
puts ""
figure clock_pins_over_slew $over
figure clock_slew_worst [ps $worst] ps
figure clock_tree_slew_worst [ps $tree_worst] ps

# insertion delay and the skew of gated branches
set flop_times {}
set sram_times {}
set group_times {}
dict for {key entry} $sinks {
  lassign $entry gate macro
  set pin [sta::find_pin $key]
  if {$pin eq "NULL" || [get_property $pin arrival_max_rise] eq ""} {
    fail "clock pin $key of the tree has no clock arrival"
  }
  set time [arrival $pin]
  if {$macro} {
    lappend sram_times $time
  } else {
    lappend flop_times $time
    dict lappend group_times $gate $time
  }
}
if {![llength $flop_times] || ![llength $sram_times]} {
  fail "the tree of $tree_clock reaches [llength $flop_times] flops and [llength $sram_times] SRAM clock pins"
}
if {![dict exists $group_times ungated] || [dict size $group_times] < 2} {
  fail "the tree of $tree_clock has no ungated flops or no gated ones"
}
set ungated_mean [mean [dict get $group_times ungated]]
set offsets {}
dict for {gate times} $group_times {
  if {$gate ne "ungated"} {
    lappend offsets [list $gate [expr {[mean $times] - $ungated_mean}] [llength $times] {*}[spread $times]]
  }
}
set offsets [lsort -real -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1])}
}}} $offsets]
set window [expr {max($window_share * [get_property [get_clocks $tree_clock] period], $window_floor_ps)}]
set gated_over [llength [lmap entry $offsets {if {abs([lindex $entry 1]) <= $window} continue; set entry}]]

puts "Clock tree of $tree_clock: [dict size $tree_buffers] buffers over $depth_max levels, [dict size $clock_gates] clock gates, $dummy_loads dummy loads"
puts [format "  %-22s %7s %9s %9s %9s" "insertion delay" pins min mean max]
foreach {label times} [list "flops" $flop_times "SRAM clock pins" $sram_times \
    "ungated flops" [dict get $group_times ungated]] {
  lassign [spread $times] low average high
  puts [format "  %-22s %7d %9s %9s %9s" $label [llength $times] [ps $low] [ps $average] [ps $high]]
}
puts "  gated groups [llength $offsets]; mean offset from the ungated flops beyond +-[ps $window] ps: $gated_over"
puts [format "  %-62s %6s %9s %9s %9s" "worst clock gates" flops offset min max]
foreach entry [lrange $offsets 0 9] {
  lassign $entry gate offset count low average high
  puts [format "  %-62s %6d %9s %9s %9s" $gate $count [ps $offset] [ps $low] [ps $high]]
}
puts ""
lassign [spread $flop_times] low average high
figure flop_insertion_min [ps $low] ps
figure flop_insertion_mean [ps $average] ps
figure flop_insertion_max [ps $high] ps
lassign [spread $sram_times] low average high
figure sram_insertion_min [ps $low] ps
figure sram_insertion_mean [ps $average] ps
figure sram_insertion_max [ps $high] ps
figure ungated_insertion_mean [ps $ungated_mean] ps
figure gated_offset_worst [ps [lindex $offsets 0 1]] ps
figure gated_groups_outside $gated_over
figure clock_buffers [dict size $tree_buffers]
figure clock_gates [dict size $clock_gates]

# hold buffers: the resizer's by name, and the kit's delay cells
set hold_named {}
set delay_cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    dict incr hold_named $master_name
  }
  if {[string match HB* $master_name]} {
    dict incr delay_cells $master_name
  }
}
set hold_total [tcl::mathop::+ 0 {*}[dict values $hold_named]]
set delay_total [tcl::mathop::+ 0 {*}[dict values $delay_cells]]
puts "Hold buffers"
puts [format "  %-24s %6d   %s" "named by the resizer" $hold_total [lsort -stride 2 $hold_named]]
puts [format "  %-24s %6d   %s" "delay cells HB*" $delay_total [lsort -stride 2 $delay_cells]]
figure hold_buffers $hold_total
figure delay_cells $delay_total

puts ""
puts [join $figures "\n"]
puts "CLOCKQ done"
