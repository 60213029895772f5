# Kept-wire patch on the routed database, after the flavour swaps
# (flow/scripts/eco_vt.tcl): what the swaps cannot mend is mended with a few
# cells, and only the nets whose pins change lose their wires.
#
# - hold: an endpoint still below the hold target at either corner gets a
#   delay cell in front of it, at its own pin, where its setup slack allows.
#   The swaps can only slow cells that are not yet in the slowest flavour;
#   in run rel3 the two endpoints left were behind cells already there.
# - slew and capacitance, only with ECO_PATCH_DRIVERS = 1: the driver of a
#   net whose pins are within the margin of a limit at either corner gets the
#   next stronger drive of its function and flavour; a driver with none gets
#   a strong buffer after it. Drivers in the clock tree are left to the tree.
#   Off by default: in trial patch1 on the routed block of trial drt2, the
#   two resized drivers' nets (high fan-out, in u_dma and u_lookup) kept 65
#   shorts with kept wires after 64 router iterations, while the hold cell's
#   nets routed clean.
#
# Timing is read as the swaps read it: the routed wires' parasitics
# (6_1_routed.spef, extracted by eco_vt.tcl from the same wires; the swaps
# change masters only), one file a corner, and the constraints read after
# them. This session does not extract: extraction drops the wires' patches
# from the database that it reads. Unchanged cells are LOCKED around
# legalisation, so only new and resized cells move; the changed nets lose
# their wires inside an incremental global route, and
# flow/scripts/eco_patch_route.tcl routes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_swapped.odb 6_1_unconstrained.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
# the shift paths go through the scan inputs, which the functional
# constraints switch off with scan_en
unset_case_analysis [get_ports scan_en]
source $::env(PROJECT_DIR)/flow/scripts/cts_scan_enable.tcl

# targets: hold in ps at every corner; slew and capacitance as a share of
# the limit below it. The margins cover what the new short wires and the
# rerouted nets can change; in run rel3 sign-off read hold and slew within
# 0.1 ps of the swaps' reading on the same wires, and in run rel5 within
# 0.63 ps on the 100 worst hold endpoints (runs/eco_signoff_rel5.txt).
# The hold target lies below the swaps' own (3 ps), so that the patch takes
# only what they could not bring near it: with 4 ps, run rel6's patch took
# two endpoints that the swaps had left at 3.70 ps, its route stopped three
# times on pins without an access point (55 min) and was dropped, and
# sign-off then passed slack on the swapped block without it.
set hold_target 2.0
set setup_keep 60.0
set limit_margin 0.03
set max_hold_cells 64
set max_drivers 64
set patch_drivers [expr {[info exists ::env(ECO_PATCH_DRIVERS)] && $::env(ECO_PATCH_DRIVERS) == 1}]

proc worst_slack_ps {min_max} {
  set worst 1e30
  foreach path_end [sta::find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return [format %.1f $worst]
}

# pins within the margin of a limit, with their slack as a share of it
proc near_limit {check} {
  global limit_margin
  sta::redirect_string_begin
  report_check_types $check -max_count 100000
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit value slack]} {
      if {$limit > 0 && $value > (1.0 - $limit_margin) * $limit} {
        dict set pins $pin $value
      }
    }
  }
  return $pins
}

# the pins near a limit are read once, before any edit, and only when the
# drivers are patched: reading every pin's slew takes minutes
utl::info FLW 980 "Before the patch: setup [worst_slack_ps max] ps, hold [worst_slack_ps min] ps"
report_check_types -max_slew -max_capacitance -violators
if {$patch_drivers} {
  set near [dict create -max_slew [near_limit -max_slew] -max_capacitance [near_limit -max_capacitance]]
  utl::info FLW 980 "[dict size [dict get $near -max_slew]] pins within the margin of the slew limit,\
    [dict size [dict get $near -max_capacitance]] of the capacitance limit"
}

# nets of the clock network; their drivers are the tree and are left alone
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getId] 1
}

# cells and pins as routed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# the edits, for the run's record
set record [open $::env(REPORTS_DIR)/eco_patch_changes.txt w]
puts $record "# kept-wire patch: written by flow/scripts/eco_patch.tcl"

# hold: endpoints below the target, read before any edit
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set hold_pins {}
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max $hold_target -sort_by_slack] {
  set pin [[$path_end path] pin]
  lappend hold_pins [list [get_full_name $pin] [get_property $path_end slack]]
}
set hold_cells 0
set hold_left {}
foreach entry [lrange $hold_pins 0 [expr {$max_hold_cells - 1}]] {
  lassign $entry name slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # an output port: left to the report
    lappend hold_left $name
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup eq "INF"} {
    set setup 1e30
  }
  # about 12, 20 and 29 ps at the fast corner
  set need [expr {$hold_target - $slack}]
  set cell [expr {$need <= 8 ? "HB1xp67_ASAP7_75t_R" : ($need <= 16 ? "HB2xp67_ASAP7_75t_R" : "HB4xp67_ASAP7_75t_R")}]
  if {$setup < $setup_keep} {
    lappend hold_left $name
    utl::warn FLW 981 "Hold at $name ([format %.1f $slack] ps) left: setup slack [format %.1f $setup] ps."
    continue
  }
  incr hold_cells
  # at the pin itself: a RAM's origin lies far from its pins
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco_hold_$hold_cells \
    -net_name eco_hold_net_$hold_cells -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts $record "hold $name [format %.2f $slack] $cell eco_hold_$hold_cells"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
utl::info FLW 982 "[llength $hold_pins] endpoints below the hold target; $hold_cells delay cells,\
  [llength $hold_left] left."

# slew and capacitance: drivers of the nets with a pin near a limit
proc drive_of {master} {
  if {[regexp {^(.*)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> base whole frac f vt]} {
    set size $whole
    if {$frac ne ""} {
      set size "$whole.[string range $frac 1 end]"
    }
    return [list $base $size $f $vt]
  }
  return {}
}
proc stronger {master} {
  lassign [drive_of $master] base size f vt
  if {$base eq ""} {
    return ""
  }
  set best ""
  set best_size 1e30
  foreach lib_cell [get_lib_cells ${base}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    lassign [drive_of $name] b s
    if {$b ne $base || $s <= $size || $s >= $best_size || [get_property $lib_cell dont_use]} {
      continue
    }
    set best $name
    set best_size $s
  }
  return $best
}
set drivers [dict create]
foreach check [expr {$patch_drivers ? {-max_slew -max_capacitance} : {}}] {
  dict for {name value} [dict get $near $check] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [sta::Pin_net $pin]
    if {$net eq "NULL" || [dict exists $clock_nets [[sta::sta_to_db_net $net] getId]]} {
      continue
    }
    foreach driver [sta::net_driver_pins $net] {
      set inst [sta::Pin_instance $driver]
      if {$inst ne "NULL"} {
        dict set drivers [get_full_name $inst] [list $inst $net $name]
      }
    }
  }
}
set resized 0
set buffered 0
foreach name [lrange [dict keys $drivers] 0 [expr {$max_drivers - 1}]] {
  lassign [dict get $drivers $name] inst net pin
  set master [get_property $inst ref_name]
  set new [stronger $master]
  if {$new ne ""} {
    replace_cell $inst $new
    incr resized
    puts $record "resize $name $master $new ($pin)"
  } else {
    incr buffered
    set loc [[sta::sta_to_db_inst $inst] getLocation]
    insert_buffer -net $net -buffer_cell BUFx6f_ASAP7_75t_SL -buffer_name eco_drive_$buffered \
      -net_name eco_drive_net_$buffered \
      -location [list [ord::dbu_to_microns [lindex $loc 0]] [ord::dbu_to_microns [lindex $loc 1]]]
    puts $record "buffer $name $master BUFx6f_ASAP7_75t_SL eco_drive_$buffered ($pin)"
  }
}
if {$patch_drivers} {
  utl::info FLW 983 "[dict size $drivers] drivers of nets near a limit: $resized given a stronger drive,\
    $buffered a buffer after them."
} else {
  utl::info FLW 983 "Drivers of nets near a limit left to the swaps (ECO_PATCH_DRIVERS is not 1)."
}

# only new and resized cells are legalised
set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend new_cells $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    lappend resized_cells $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0
      && [lsearch -exact $resized_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# within 20 x 10 um first; in run rel6 both delay cells, placed at their
# pins, found no free site that near (DPL-0036) and stopped the stage, so
# the reach of the repair after global route, 80 x 60 um, follows
if {[catch {detailed_placement -max_displacement {20 10}} message]} {
  utl::warn FLW 992 "Legalisation of the patch within 20 x 10 um failed ($message); again within 80 x 60 um."
  detailed_placement -max_displacement {80 60}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets: those of new and resized cells, and any whose pins changed
set changed_nets [dict create]
foreach inst [concat $new_cells $resized_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lsearch -exact $resized_cells $inst] < 0
      && [lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
    incr moved
    utl::warn FLW 984 "Unchanged cell $name moved."
  }
}
foreach inst $new_cells {
  puts $record "new [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
set unwired 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  puts $record "net $name [expr {$wire eq "NULL" ? "unrouted" : "routed"}]"
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
close $record
utl::info FLW 985 "[llength $new_cells] new cells, [llength $resized_cells] resized, $moved other cells moved;\
  [dict size $changed_nets] changed nets, $unwired of them lose their wires."
if {$moved > 0} {
  utl::error FLW 986 "$moved unchanged cells moved in legalisation."
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_patch_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/6_1_patch_grt.odb
