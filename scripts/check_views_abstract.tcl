source $::env(VIEWS_PLATFORM)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_lef $views_platform(TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster ivrea_srl]
if {$master eq "NULL"} {
  error "no macro ivrea_srl in $::env(VIEWS_LEF)"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# ports of the rtl top
set file [open rtl/ivrea_srl.sv]
set rtl [read $file]
close $file
if {![regexp {module ivrea_srl\s*#\(.*?\)\s*\((.*?)\);} $rtl -> header]} {
  error "no port list of ivrea_srl in rtl/ivrea_srl.sv"
}
set ports {}
foreach line [split $header \n] {
  if {![regexp {^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction high low name]} {
    continue
  }
  if {$high eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
if {[dict size $ports] == 0} {
  error "no ports read from rtl/ivrea_srl.sv"
}

# planned edges and layers from the pin script
set file [open flow/scripts/floorplan_pins.tcl]
set script [string map [list "\\\n" " "] [read $file]]
close $file
set sides {left west right east top north bottom south}
set rules {}
foreach line [split $script \n] {
  if {[regexp {^\s*set_io_pin_constraint\s+-region\s+(\w+):.*-pin_names\s+(?:\[ports_matching\s+\{([^\}]*)\}\]|\{([^\}]*)\})} $line -> side matched listed]} {
    lappend rules [dict get $sides $side] [concat $matched $listed]
  } elseif {[regexp {^\s*place_pins\s.*-hor_layers\s+\{([^\}]*)\}.*-ver_layers\s+\{([^\}]*)\}} $line -> horizontal vertical]} {
    set layers [dict create west $horizontal east $horizontal north $vertical south $vertical]
  }
}
if {[llength $rules] == 0 || ![info exists layers]} {
  error "no pin constraints or pin layers read from flow/scripts/floorplan_pins.tcl"
}

proc planned_edge {name} {
  global rules
  set found {}
  foreach {edge patterns} $rules {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend found $edge
      }
    }
  }
  return [lsort -unique $found]
}

# edge of the outline that a shape touches
proc shape_edge {box} {
  global width height
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  return $edges
}

# every rtl port on its planned edge and layers
set counts {}
foreach {name direction} $ports {
  set edge [planned_edge $name]
  if {[llength $edge] != 1} {
    fail "port $name has [llength $edge] planned edges in the pin script ($edge)"
    continue
  }
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name is missing from the abstract"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne $direction} {
    fail "port $name is [string tolower [$mterm getIoType]] in the abstract, $direction in the rtl"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set actual [shape_edge $box]
      if {$edge ni $actual} {
        fail "port $name is on the [expr {$actual eq {} ? {inside} : $actual}] edge, planned $edge"
      } elseif {$layer ni [dict get $layers $edge]} {
        fail "port $name is on $layer, planned [dict get $layers $edge]"
      }
    }
  }
  if {$shapes == 0} {
    fail "port $name has no shape in the abstract"
  }
  dict incr counts $edge
}

# supply pin layer of the power grid
set file [open flow/scripts/power_grid.tcl]
if {![regexp -line {^define_pdn_grid -name core .*-pins (\S+)} [read $file] -> top_level]} {
  error "no pin layer of the core grid in flow/scripts/power_grid.tcl"
}
close $file
set top_number [[$tech findLayer $top_level] getRoutingLevel]

# nothing beyond the rtl ports and the supplies
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict incr counts supply
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $top_level} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not $top_level"
        }
      }
    }
  } elseif {![dict exists $ports $name]} {
    fail "pin $name of the abstract is no port of the rtl"
  }
}
if {![dict exists $counts supply] || [dict get $counts supply] != 2} {
  fail "the abstract has [expr {[dict exists $counts supply] ? [dict get $counts supply] : 0}] supply pins, not 2"
}

# obstructions over the whole outline below the supply layer, none on it
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [$layer getName]
  }
  if {[$layer getName] eq $top_level} {
    fail "the supply layer $top_level is obstructed"
  }
}
for {set level 1} {$level < $top_number} {incr level} {
  set name [[$tech findRoutingLayer $level] getName]
  if {$name ni $covered} {
    fail "$name is not obstructed over the whole outline"
  }
}

puts [format "outline %.3f x %.3f um, [dict size $ports] rtl ports" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
dict for {edge count} $counts {
  puts [format "%-7s %4d pins" $edge $count]
}
if {$failures > 0} {
  puts "VIEWS ABSTRACT FAIL ($failures)"
  exit 1
}
puts "VIEWS ABSTRACT PASS"
