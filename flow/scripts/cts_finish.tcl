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

# sram clock pins onto the register tree
# every macro clock pin gets a buffer of its own beside the pin, a twin of the
# nearest last buffer of the tree on that buffer's input net, so that it
# arrives with the gates and leaf buffers, one cell ahead of the registers.
# The early edge leaves the macro's 50 ps hold time to the registers that
# feed it. In the first trial of this tree, the eight tag RAM pins on one
# last net loaded it with 108 fF and came 70 ps late.
set tree_leaves {}
set pending [list [[[$block findInst clk_root_buffer] findITerm Y] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set last 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkleaf_* [$inst getName]]} {
      set last 1
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  if {$last} {
    lappend tree_leaves [driver_inst $net]
  }
}
utl::info FLW 912 "Found [llength $tree_leaves] last buffers of the tree."

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pin $::sram_clock_pins {
  lassign $pin name mterm
  set iterm [[$block findInst $name] findITerm $mterm]
  set box [$iterm getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  foreach leaf $tree_leaves {
    set gap [distance $place [$leaf getLocation]]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $leaf
      set nearest_gap $gap
    }
  }
  set tap [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer "clkmacro_[regsub -all {[^A-Za-z0-9]+} $name _]_$mterm"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {[lindex $place 0] - [$macro_buffer getWidth]}] [lindex $place 1]
  $buffer setPlacementStatus PLACED
  utl::info FLW 913 "$name/$mterm on [$tap getName], [expr {$nearest_gap / 1000.0}] um from the tree's buffer [$nearest getName]."
}
detailed_placement -max_displacement {40 20}

