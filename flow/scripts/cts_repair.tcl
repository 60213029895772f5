set block [ord::get_db_block]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# clock leaves no wider than 15 um
# in run route1, 305 clock pins were over the 60 ps clock slew limit at TT, all
# on gated branches whose leaf buffer stood up to 77 um from its registers.
# On that placement, the split took the estimated count from 162 to 4.
source $::env(PROJECT_DIR)/flow/scripts/cts_leaf_split.tcl
split_clock_leaves 15
detailed_placement

# sram clock pins onto the register tree
# every macro is clocked from the ungated branch nearest to it, one buffer
# level above the leaf nets. The tree builder balances the gated branches at
# the slow corner, and at the fast corner they arrive up to 70 ps ahead of the
# ungated ones, so a macro on a leaf net sees its gated input registers too
# early for its 50 ps hold time. Taps three levels up loaded the upper nets
# with 50 um branches and made the skew worse.
set leaves {}
set pending [list [[[$block findInst clk_root_buffer] findITerm Y] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match SDFH* $master]} {
      set drives_flops 1
    }
  }
  if {$drives_flops} {
    lappend leaves [list $net [[driver_inst $net] getLocation]]
  }
}
utl::info FLW 912 "Found [llength $leaves] ungated leaf nets."

foreach pin $::sram_clock_pins {
  lassign $pin name mterm
  set iterm [[$block findInst $name] findITerm $mterm]
  set box [$iterm getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  foreach leaf $leaves {
    set gap [distance $place [lindex $leaf 1]]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest [lindex $leaf 0]
      set nearest_gap $gap
    }
  }
  set tap $nearest
  for {set level 0} {$level < 1} {incr level} {
    set tap [[[driver_inst $tap] findITerm A] getNet]
  }
  $iterm connect $tap
  set gap [distance $place [[driver_inst $tap] getLocation]]
  utl::info FLW 913 "$name/$mterm on [$tap getName], [expr {$gap / 1000.0}] um from its buffer."
}

# constraints with the built tree
# the port delays count from the mean arrival at the registers, which the
# constraints compute only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# the chains shift through the scan inputs, which the functional constraints
# switch off with scan_en. Freeing it here lets hold repair cover the shift
# paths too.
unset_case_analysis [get_ports scan_en]

# setup and hold repair at both corners
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup

# hold repair may use the kit's delay cells, which the platform bars with
# every other xp cell. HB4xp67 gives about 29 ps at the fast corner, against
# 11 ps for BUFx2 at 1.4 times its area.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# hold buffers crowd the task queue FIFO, where the default reach of about
# 27 um left eight cells without a site (DPL-0036, run route3)
detailed_placement -max_displacement {80 60}
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
