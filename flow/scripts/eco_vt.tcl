# Timing ECO on the routed database: threshold-voltage swaps only.
#
# The kit's cells of one function and drive come in three threshold voltages
# (_R, _L, _SL) with the same outline and the same pin shapes; only the
# threshold implant layer differs. A swap between them therefore keeps every
# wire and every placement, and needs no routing, so the repair is judged on
# the wires that sign-off reads. Setup paths below the target get faster
# cells, drivers of nets over the slew limit get faster cells, and hold paths
# below the target get slower cells where their setup slack allows; each
# round's swaps are checked against the other check and taken back where they
# break it. Clock-tree cells are not touched.
#
# It replaces an ECO that inserted and resized cells and then routed the whole
# block again: in run rel1 that new route took setup from +40.5 ps on the old
# wires to -300.6 ps, and in run route7 from +5.6 ps to -75.1 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_unconstrained.sdc
set block [ord::get_db_block]

# parasitics of the routed wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_routed.spef

# the parasitics are read again before each round: a swap can drop those of
# the nets on the swapped cell (in a trial on the tree step's estimated
# parasitics the session then read hold 18 ps worse than a new session on the
# written database). The wires do not change, so the file stays right.
proc load_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_routed.spef
  }
}
load_parasitics

# constraints read afresh on the routed wires
# the written constraints keep the port budgets' reference pin that the tree
# step chose on estimated wires; on run rel1's routed block that register was
# clocked 23 ps after the mean at FF, and this session read the inputs' hold
# 18 ps better than sign-off. Read after the parasitics, the budgets count
# from the register nearest the mean on the routed tree, as sign-off's do.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# the shift paths go through the scan inputs, which the functional
# constraints switch off with scan_en
unset_case_analysis [get_ports scan_en]
source $::env(PROJECT_DIR)/flow/scripts/cts_scan_enable.tcl

# targets in ps: what the swaps aim at. The wires do not change, so they
# cover only the difference between this extraction and sign-off's.
set setup_target 5.0
set hold_target 3.0
# a hold swap must leave the setup slack of its cell at least this
set setup_keep 15.0
# largest share of logic cells in the fastest flavour (the limit is 32%)
set slvt_cap 0.30

proc vt_of {master} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return ""
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc vt_master {master vt} {
  regsub {_(R|L|SL)$} $master "_$vt" new
  return $new
}

# nets of the clock network; their drivers are the tree and are left alone
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getId] 1
}

set std_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set vt [vt_of [[$inst getMaster] getName]]
  if {$vt ne ""} {
    incr std_cells
    if {$vt eq "SL"} {
      incr slvt_cells
    }
  }
}

# output pins of an instance that drive a net
proc out_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::pin_direction $pin] eq "output" && [sta::Pin_net $pin] ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

# whether an instance may be swapped: a cell with flavours whose outputs do
# not drive the clock network
proc swappable {inst} {
  global clock_nets
  if {[vt_of [get_property $inst ref_name]] eq ""} {
    return 0
  }
  foreach pin [out_pins $inst] {
    if {[dict exists $clock_nets [[sta::sta_to_db_net [sta::Pin_net $pin]] getId]]} {
      return 0
    }
  }
  return 1
}

# worst slack over every connected pin of a cell: the paths through it and,
# for a register, the paths that end at it
proc worst_pin_slack {inst min_max} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::Pin_net $pin] eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells swapped, with their first master
set swapped [dict create]
proc swap {inst master} {
  global swapped slvt_cells
  set old [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {![dict exists $swapped $name]} {
    dict set swapped $name [list $inst $old]
  }
  if {[vt_of $old] eq "SL"} {
    incr slvt_cells -1
  }
  if {[vt_of $master] eq "SL"} {
    incr slvt_cells
  }
  # the database's own swap, which the timer follows; the parasitics of the
  # cell's nets may be dropped with it and are read again each round
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 943 "No master $master for [get_full_name $inst]."
  }
  [sta::sta_to_db_inst $inst] swapMaster $db_master
}

proc sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property $inst ref_name]]
}

# instances that drive the data pins of a path, endpoint first (the timer
# gives the pins from the endpoint back to the launching register)
proc path_cells {path_end} {
  set names {}
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[sta::pin_direction $pin] ne "output"} {
      continue
    }
    set inst [sta::Pin_instance $pin]
    if {$inst eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {[lsearch -exact $names $name] < 0 && [swappable $inst]} {
      lappend names $name
      lappend insts $inst
    }
  }
  return $insts
}

# worst slack and the endpoints below zero, from a path search: after swaps
# between setup and hold queries, the timer's cached worst slack of this
# release was seen to read -410 ps where the path search and report_checks
# read +16 ps, so the cached figures are not used
proc path_state {min_max} {
  set worst 1e30
  set failing 0
  foreach path_end [sta::find_timing_paths -path_delay $min_max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    incr failing
    set slack [get_property $path_end slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  if {$failing == 0} {
    foreach path_end [sta::find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return [list $worst $failing]
}

# every round starts from the parasitics read again; between the swaps of a
# round the timer's incremental update is used
proc report_state {label} {
  load_parasitics
  lassign [path_state max] setup setup_failing
  lassign [path_state min] hold hold_failing
  utl::info FLW 940 "$label: setup [format %.1f $setup] ps ($setup_failing endpoints below 0),\
    hold [format %.1f $hold] ps ($hold_failing endpoints below 0)"
}

report_state "Before the swaps"
report_check_types -max_slew -max_capacitance -violators

# Each round reads the paths on one timing state, makes its swaps together and
# then reads the parasitics and the timing again; a swap is judged on that
# new state. Swapping one cell at a time with a query after each took about
# two seconds a swap on the routed block.

# cells whose swap was taken back are not tried again
set refused [dict create]

# the cells on the paths below a target, endpoint first, once each
proc cells_on {ends} {
  set cells {}
  set seen [dict create]
  foreach path_end $ends {
    foreach inst [path_cells $path_end] {
      set name [get_full_name $inst]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc setup_ends {target} {
  return [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
}

proc hold_ends {target} {
  return [sta::find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
}

# takes back the swaps of one round that lie on the given paths
proc take_back {ends round_swaps} {
  global refused
  set undone 0
  foreach inst [cells_on $ends] {
    set name [get_full_name $inst]
    if {[dict exists $round_swaps $name]} {
      swap $inst [dict get $round_swaps $name]
      dict set refused $name 1
      incr undone
    }
  }
  return $undone
}

# setup: every cell of a path below the target goes to the fastest flavour;
# a swap that leaves a hold path of it below the hold target is taken back
proc setup_round {label} {
  global setup_target hold_target refused slvt_cells slvt_cap std_cells
  set round_swaps [dict create]
  foreach inst [cells_on [setup_ends $setup_target]] {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[vt_of $master] eq "SL" || [dict exists $refused $name]} {
      continue
    }
    if {$slvt_cells >= $slvt_cap * $std_cells} {
      break
    }
    dict set round_swaps $name $master
    swap $inst [vt_master $master SL]
  }
  if {[dict size $round_swaps] == 0} {
    return 0
  }
  report_state "$label: [dict size $round_swaps] cells to the fastest flavour"
  set undone [take_back [hold_ends $hold_target] $round_swaps]
  if {$undone > 0} {
    report_state "$label: $undone of them taken back for hold"
  }
  return [expr {[dict size $round_swaps] - $undone}]
}

set setup_swaps 0
for {set round 0} {$round < 8} {incr round} {
  set kept [setup_round "Setup round $round"]
  incr setup_swaps $kept
  if {$kept == 0} {
    break
  }
}

# slew: drivers of nets over the limit go to the fastest flavour, under the
# same hold check. The violators are read from the checker's report.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slew_swaps 0
set slew_left {}
set round_swaps [dict create]
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    # a port of the block: left to the report
    lappend slew_left $pin_name
    continue
  }
  foreach driver [sta::net_driver_pins [sta::Pin_net $pin]] {
    set inst [sta::Pin_instance $driver]
    if {$inst eq "NULL" || ![swappable $inst]} {
      continue
    }
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[vt_of $master] eq "SL" || [dict exists $refused $name] || [dict exists $round_swaps $name]} {
      continue
    }
    dict set round_swaps $name $master
    swap $inst [vt_master $master SL]
  }
}
if {[dict size $round_swaps] > 0} {
  report_state "Slew: [dict size $round_swaps] drivers to the fastest flavour"
  set slew_swaps [expr {[dict size $round_swaps] - [take_back [hold_ends $hold_target] $round_swaps]}]
}

# hold: on each path below the target, the first cell from the endpoint back
# that is not a register, not yet in the slowest flavour and has at least
# setup_keep of setup slack goes one flavour slower (SL to L, L to R). A swap
# that leaves a setup path of it below the setup target is taken back.
set hold_swaps 0
set round_cells {}
for {set round 0} {$round < 4} {incr round} {
  set round_swaps [dict create]
  # the paths are read before any slack query, which can free them
  set hold_paths {}
  foreach path_end [hold_ends $hold_target] {
    lappend hold_paths [path_cells $path_end]
  }
  set round_registers [dict create]
  foreach insts $hold_paths {
    set chosen 0
    foreach inst $insts {
      # a register's flavour moves its own hold requirement as much as its
      # launch, and in a scan chain every register is both; registers are
      # taken only where the path has no other cell to slow
      if {[sequential $inst]} {
        continue
      }
      set master [get_property $inst ref_name]
      set name [get_full_name $inst]
      set vt [vt_of $master]
      if {$vt eq "R" || [dict exists $refused $name]} {
        continue
      }
      if {[dict exists $round_swaps $name]} {
        set chosen 1
        break
      }
      if {[worst_pin_slack $inst max] < $setup_keep} {
        continue
      }
      dict set round_swaps $name $master
      lappend round_cells [list $inst [vt_master $master [expr {$vt eq "SL" ? "L" : "R"}]]]
      set chosen 1
      break
    }
    if {$chosen} {
      continue
    }
    # the launching register, last on the path; its own hold as a capturing
    # register is read again after the round
    set inst [lindex $insts end]
    if {$inst eq "" || ![sequential $inst]} {
      continue
    }
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    set vt [vt_of $master]
    if {$vt eq "R" || [dict exists $refused $name] || [dict exists $round_swaps $name]
        || [worst_pin_slack $inst max] < $setup_keep} {
      continue
    }
    dict set round_swaps $name $master
    dict set round_registers $name [list $inst [worst_pin_slack $inst min]]
    lappend round_cells [list $inst [vt_master $master [expr {$vt eq "SL" ? "L" : "R"}]]]
  }
  if {[dict size $round_swaps] == 0} {
    break
  }
  foreach entry $round_cells {
    swap {*}$entry
  }
  set round_cells {}
  report_state "Hold round $round: [dict size $round_swaps] cells one flavour slower"
  set undone [take_back [setup_ends $setup_target] $round_swaps]
  dict for {name entry} $round_registers {
    lassign $entry inst hold_before
    set hold_after [worst_pin_slack $inst min]
    if {$hold_after < $hold_target && $hold_after < $hold_before
        && [get_property $inst ref_name] ne [dict get $round_swaps $name]} {
      swap $inst [dict get $round_swaps $name]
      dict set refused $name 1
      incr undone
    }
  }
  if {$undone > 0} {
    report_state "Hold round $round: $undone of them taken back for setup or the register's own hold"
  }
  incr hold_swaps [expr {[dict size $round_swaps] - $undone}]
}

# summary and the cells that changed, for the run's record
set by_change [dict create]
set changed 0
dict for {name entry} $swapped {
  lassign $entry inst old
  set now [get_property $inst ref_name]
  if {$now ne $old} {
    incr changed
    dict incr by_change "[vt_of $old] to [vt_of $now]"
  }
}
utl::info FLW 941 "Kept swaps: $setup_swaps for setup, $slew_swaps for slew, $hold_swaps for hold."
utl::info FLW 941 "Changed the flavour of $changed cells ([join [lmap {k v} $by_change {format "%s %d" $k $v}] {, }]);\
  [format %.2f [expr {100.0 * $slvt_cells / $std_cells}]]% of $std_cells cells are in the fastest flavour."
set file [open $::env(REPORTS_DIR)/eco_vt_swaps.txt w]
puts $file "# cell, master before, master after: written by flow/scripts/eco_vt.tcl"
dict for {name entry} $swapped {
  lassign $entry inst old
  set now [get_property $inst ref_name]
  if {$now ne $old} {
    puts $file "$name $old $now"
  }
}
close $file
if {[llength $slew_left] > 0} {
  utl::warn FLW 942 "Slew violations on ports left to the report: [join $slew_left { }]"
}
# the last round's figures are the session's; the final report stage times
# the written database in a session of its own

# the placement and wires are as routed; the swaps change masters only
check_placement
# the database is not written here: extract_parasitics dropped the wires'
# patches from it, so flow/scripts/eco_vt_apply.tcl applies the list of swaps
# to the routed database in a session of its own
