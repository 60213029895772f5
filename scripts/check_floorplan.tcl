set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc near {a b {tolerance 0.05}} {
  expr {abs($a - $b) <= $tolerance}
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# flow settings
# only plain assignments are read, which is how the floorplan settings are written.
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*:?=\s*(.*?)\s*$} $line -> name value] && ![string match {*$(*} $value]} {
    dict set settings $name $value
  }
}
close $config

foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MACRO_ROWS_HALO_X 2 MACRO_ROWS_HALO_Y 2 MACRO_PLACE_HALO {2 2}} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "setting $name is '[dict get $settings $name]', expected '$expected'"
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
if {[dict exists $settings DIE_AREA] && [lmap value [dict get $settings DIE_AREA] {format %.3f $value}] ne [lmap value $die_box {format %.3f $value}]} {
  fail "die $die_box differs from DIE_AREA [dict get $settings DIE_AREA]"
}
if {[dict exists $settings CORE_AREA] && [lmap value [dict get $settings CORE_AREA] {format %.3f $value}] ne [lmap value $core_box {format %.3f $value}]} {
  fail "core $core_box differs from CORE_AREA [dict get $settings CORE_AREA]"
}
set aspect [expr {$die_width / $die_height}]
if {$aspect < 1.4 || $aspect > 1.6} {
  fail [format "die aspect %.2f is not about 3:2" $aspect]
}
lassign $core_box core_left core_bottom core_right core_top
puts [format "die %.2f x %.2f um, aspect %.2f" $die_width $die_height $aspect]

# macros
set halo 2.0
set banks {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {lappend banks $inst}
    fakeregfile_32x46 {lappend tags $inst}
  }
}
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}
}
set banks [by_name $banks]
set tags [by_name $tags]
if {[llength $banks] < 12 || [llength $banks] % 2} {
  fail "[llength $banks] bank RAMs, expected an even count from 12 to 16"
}
if {[llength $tags] != 4} {
  fail "[llength $tags] tag RAMs, expected 4"
}

# pin edge of a macro whose pins lie on its west edge when unflipped
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    return [list west [microns [$box xMin]]]
  } elseif {[$inst getOrient] in {MY R180}} {
    return [list east [microns [$box xMax]]]
  }
  return [list none 0]
}

# every macro faces a mirrored partner in its own row across its channel.
proc check_partner {inst macros channel} {
  lassign [pin_edge $inst] side edge
  set y [[$inst getBBox] yMin]
  foreach other $macros {
    if {$other eq $inst || [[$other getBBox] yMin] != $y} {
      continue
    }
    lassign [pin_edge $other] other_side other_edge
    if {$side eq "east" && $other_side eq "west" && [near $other_edge [expr {$edge + $channel}]]} {
      return 1
    }
    if {$side eq "west" && $other_side eq "east" && [near $other_edge [expr {$edge - $channel}]]} {
      return 1
    }
  }
  fail "[$inst getName] has no mirrored partner across a [format %.1f $channel] um channel"
}

set middle [expr {($core_left + $core_right) / 2}]
set half [expr {[llength $banks] / 2}]
foreach inst $banks {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set orient [$inst getOrient]
  if {[near [microns [$box yMin]] $core_bottom]} {
    if {$orient ni {R0 MY}} {
      fail "$name in the south row is $orient, expected R0 or MY"
    }
  } elseif {[near [microns [$box yMax]] $core_top]} {
    if {$orient ni {MX R180}} {
      fail "$name in the north row is $orient, expected MX or R180"
    }
  } else {
    fail "$name is not flush with the north or south core edge"
  }
  set west [expr {[microns [$box xMax]] < $middle}]
  if {$west != ([lsearch -exact $banks $inst] < $half)} {
    fail "$name is in the wrong half"
  }
  check_partner $inst $banks 10.0
}

set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set band_bottom [expr {$core_bottom + $bank_height}]
set band_top [expr {$core_top - $bank_height}]
foreach inst $tags {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![near [microns [[$inst getBBox] yMin]] [expr {$band_bottom + $halo}]]} {
    fail "$name does not stand on the south edge of the band"
  }
  check_partner $inst $tags 10.0
}

# halos
# no cell and no row may enter the 2 um keep-out around a macro.
set keepouts {}
foreach inst [concat $banks $tags] {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {box keepout} {
  lassign $box x0 y0 x1 y1
  lassign $keepout name kx0 ky0 kx1 ky1
  expr {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0}
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  foreach keepout $keepouts {
    if {[overlaps $row_box $keepout]} {
      fail "row [$row getName] enters the halo of [lindex $keepout 0]"
    }
  }
}

# before legalisation cells may still overlap a halo, and the rows above keep
# them out of it once they are legalised
set legal [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
if {!$legal} {
  puts "NOTE cells in macro halos not judged on a global placement; the rows are"
}

set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {!$legal || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $cell_box $keepout]} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies in the halo of [lindex $keepout 0]"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie in macro halos"
}

# utilization of the area left by macros and halos
# the outline starts at 52% of the synthesised cell area. Placement adds scan
# flops, port and repair buffers and taps, and must leave room for the tree and
# hold buffers.
set placed_utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "rows %.0f um2, placed cells %.0f um2, utilization %.1f%%" $row_area $cell_area $placed_utilization]
if {$placed_utilization > 70.0} {
  fail [format "placed utilization %.1f%% is over 70%%" $placed_utilization]
}
if {![info exists ::env(CHECK_SYNTH_STAT)] || ![file readable $::env(CHECK_SYNTH_STAT)]} {
  fail "no synthesis area report to hold the starting utilization to"
} else {
  set report [open $::env(CHECK_SYNTH_STAT)]
  set text [read $report]
  close $report
  set synth_area ""
  foreach {match area} [regexp -all -inline {Chip area for (?:top )?module '\\ivrea_srl': ([0-9.]+)} $text] {
    set synth_area $area
  }
  if {$synth_area eq ""} {
    fail "the synthesis report has no area for ivrea_srl"
  } else {
    # yosys counts the macros at their Liberty area, which differs from the LEF
    set macro_area 0.0
    foreach inst [concat $banks $tags] {
      set name [[$inst getMaster] getName]
      set liberty [open [file join $::env(FLOW_HOME) platforms asap7 lib NLDM $name.lib]]
      regexp {area\s*:\s*([0-9.]+)} [read $liberty] -> area
      close $liberty
      set macro_area [expr {$macro_area + $area}]
    }
    set start [expr {100.0 * ($synth_area - $macro_area) / $row_area}]
    puts [format "synthesised cells %.0f um2, starting utilization %.1f%%" [expr {$synth_area - $macro_area}] $start]
    if {$start < 49.0 || $start > 55.0} {
      fail [format "starting utilization %.1f%% is not within 3 points of 52%%" $start]
    }
  }
}

# pins
proc pin_place {bterm} {
  global dbu die_box
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lassign $die_box left bottom right top
      foreach {side distance} [list west [expr {$x - $left}] east [expr {$right - $x}] south [expr {$y - $bottom}] north [expr {$top - $y}]] {
        if {$distance < 1.0} {
          return [list $side $layer $x $y]
        }
      }
      return [list inside $layer $x $y]
    }
  }
  return [list none none 0 0]
}

set pin_rules {
  {tex_in*} west {M4 M6} band
  {tex_out*} east {M4 M6} band
  {rp*} east {M4 M6} band
  {axi_*} north {M5 M7} any
  {task_*} south {M5 M7} any
  {apb_*} south {M5 M7} any
  {scan_*} south {M5 M7} any
  {clk} south {M5 M7} any
  {rst_n} south {M5 M7} any
  {pclk} south {M5 M7} any
  {presetn} south {M5 M7} any
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set matched 0
  foreach {pattern side layers span} $pin_rules {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    lassign [pin_place $bterm] actual_side layer x y
    if {$actual_side ne $side} {
      fail "pin $name is on the $actual_side edge, expected $side"
    } elseif {$layer ni $layers} {
      fail "pin $name is on $layer, expected one of $layers"
    } elseif {$span eq "band" && ($y < $band_bottom || $y > $band_top)} {
      fail "pin $name at y $y lies outside the band"
    }
    break
  }
  if {!$matched} {
    fail "pin $name belongs to no pin group"
  }
}

# routing layers
# signals stay on M1 to M7, M8 and M9 carry power only.
foreach net [$block getNets] {
  set special [$net isSpecial]
  if {!$special} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
          fail "signal net [$net getName] is routed on [$layer getName]"
          break
        }
      }
    }
  } elseif {[$net getSigType] ni {POWER GROUND}} {
    fail "special net [$net getName] is not a supply"
  }
}
set strap_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M1 M2 M5 M6 M8 M9} {
  if {![dict exists $strap_layers $layer]} {
    fail "the power grid has nothing on $layer"
  }
}

# scan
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

# port that drives a pin through buffers, inverters and clock gates
proc source_port {iterm} {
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
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# scan inputs reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$inst getName] is a $master without scan"
  } elseif {[string match SDFH* $master]} {
    lappend flops $inst
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      fail "scan enable of [$inst getName] does not come from scan_en"
    }
  } elseif {[string match ICG* $master] && [source_port [$inst findITerm SE]] ne "scan_en"} {
    fail "test enable of clock gate [$inst getName] does not come from scan_en"
  }
}

set chained 0
for {set chain 0} {$chain < 9} {incr chain} {
  set clock [expr {$chain < 8 ? "clk" : "pclk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    incr length
    if {[source_port [$last findITerm CLK]] ne $clock} {
      fail "chain $chain holds [$last getName], which is not clocked by $clock"
    }
    set net [[$last findITerm QN] getNet]
    if {$length > [llength $flops]} {
      fail "chain $chain loops"
      break
    }
  }
  incr chained $length
  if {$length == 0} {
    fail "chain $chain is empty"
    continue
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[regexp {(^|[./])stage(\\?\[[0-9]+\\?\])?\$} [$last getName]]} {
    fail "chain $chain ends on synchroniser stage [$last getName]"
  }
  puts "chain $chain on $clock: $length flops"
}
if {$chained != [llength $flops]} {
  fail "$chained of [llength $flops] scan flops are on a chain"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
