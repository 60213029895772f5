set block [ord::get_db_block]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# clock of a flop, found by walking back through buffers and clock gates
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "cell"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

proc centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# order a group of flops so that the chain runs north through the west half
# of the group and back south through the east half, which starts and ends it
# near the south edge where its ports are.
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [centre $flop] 0]}]]
  set middle [expr {[llength $by_x] / 2}]
  set west [lmap pair [lrange $by_x 0 [expr {$middle - 1}]] {lindex $pair 0}]
  set east [lmap pair [lrange $by_x $middle end] {lindex $pair 0}]
  set north_bound [lsort -integer -index 1 [lmap flop $west {list $flop [lindex [centre $flop] 1]}]]
  set south_bound [lsort -integer -decreasing -index 1 [lmap flop $east {list $flop [lindex [centre $flop] 1]}]]
  concat [lmap pair $north_bound {lindex $pair 0}] [lmap pair $south_bound {lindex $pair 0}]
}

# the first stage of a synchroniser may not end a chain, because the
# scan output would then be a second load on a metastable node.
proc synchroniser_first_stage {inst} {
  regexp {(^|[./])stage(\\?\[[0-9]+\\?\])?\$} [$inst getName]
}

# flops keep their functional output net, and each scan input is hooked onto
# the QN net of the previous flop in the chain
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc stitch {block chain flops} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
  }

  # drop the tie that holds the scan output low in the RTL, and its port buffer
  set dropped {}
  set net [$scan_out getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend dropped $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[string match TIE* $master]} {
      $driver disconnect
      break
    } else {
      utl::error FLW 903 "scan_out\[$chain\] is driven by [$inst getName]."
    }
  }
  $scan_out disconnect
  $scan_out connect $previous
  foreach inst $dropped {
    odb::dbInst_destroy $inst
  }
}

# flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  switch $clock {
    clk {lappend core_flops $inst}
    pclk {lappend apb_flops $inst}
    default {utl::error FLW 904 "[$inst getName] is clocked from '$clock'."}
  }
}

# eight chains on clk in vertical strips, one on pclk
set chain_count 8
set by_x [lsort -integer -index 1 [lmap flop $core_flops {list $flop [lindex [centre $flop] 0]}]]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [serpentine [lmap pair [lrange $by_x $first $last] {lindex $pair 0}]]
}
lappend chains [serpentine $apb_flops]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach flops $chains {
  if {[synchroniser_first_stage [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  stitch $block $chain $flops
  puts $report "chain $chain [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}
close $report

# ties and nets left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 905 "Stitched [llength $core_flops] flops on clk into $chain_count chains and [llength $apb_flops] on pclk into one."
