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

# every gate and leaf buffer at the same depth
# the tree builder hangs a few sinks on a buffer one level above the leaves
# (4 gates and 3 leaf buffers on route4's placement, 50 to 90 ps early), with
# or without -balance_levels. Each such group gets one more buffer.
proc tree_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      break
    }
    incr depth
    if {[$driver getName] eq "clk_root_buffer"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $depth
}

set tree_sinks {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
  } elseif {[string match clkleaf_clk_root_* [$inst getName]]} {
    set iterm [$inst findITerm A]
  } else {
    continue
  }
  if {[[$iterm getNet] getName] eq "pclk" || [string match *pclk* [[driver_inst [$iterm getNet]] getName]]} {
    continue
  }
  lappend tree_sinks [list $iterm [tree_depth $iterm]]
}
set deepest [tcl::mathfunc::max {*}[lmap sink $tree_sinks {lindex $sink 1}]]
set shallow [dict create]
foreach sink $tree_sinks {
  lassign $sink iterm depth
  if {$depth < $deepest} {
    dict lappend shallow [[$iterm getNet] getName] [list $iterm [expr {$deepest - $depth}]]
  }
}
set added 0
set tree_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name sinks} $shallow {
  set net [$block findNet $name]
  set missing [lindex $sinks 0 1]
  for {set level 0} {$level < $missing} {incr level} {
    set buffer [odb::dbInst_create $block $tree_buffer "clkbuf_level_${added}"]
    set level_net [odb::dbNet_create $block "clknet_level_${added}"]
    $level_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      [$load findITerm $pin] connect $level_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $level_net
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set net $level_net
    set sinks [lmap sink $sinks {list [[[lindex $sink 0] getInst] findITerm [[[lindex $sink 0] getMTerm] getName]] 0}]
    incr added
  }
}
utl::info FLW 916 "Added $added buffers so that every gate and leaf buffer is $deepest buffers below the clock pin."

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

