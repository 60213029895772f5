read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set dump [open $::env(CLOCK_BOXES) w]

proc put_box {dump kind label box} {
  puts $dump "$kind $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $dump "dbu [$block getDbUnitsPerMicron]"
put_box $dump die - [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    put_box $dump macro [$inst getName] [$inst getBBox]
  }
}

set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts stderr "clock_tree_picture: no clock port $clock_name"
  exit 1
}
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    put_box $dump port $clock_name $box
  }
}

# tree walk from the port
# buffers carry their depth below the port, sinks the nearest clock gate above
# them; dummy loads of the tree builder have no output and are left out.
set buffers 0
set todo [list [list [$port getNet] ungated 0]]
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
    if {[$master isBlock]} {
      put_box $dump sram $gate [$iterm getBBox]
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
      put_box $dump sink $gate [$inst getBBox]
      continue
    }
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      put_box $dump buffer [expr {$depth + 1}] [$inst getBBox]
      incr buffers
      lappend todo [list $output $gate [expr {$depth + 1}]]
    } elseif {[string match ICG* $master_name]} {
      put_box $dump gate $name [$inst getBBox]
      lappend todo [list $output $name [expr {$depth + 1}]]
    } else {
      puts stderr "clock_tree_picture: $name ($master_name) in the clock network is no buffer, gate or register"
      exit 1
    }
  }
}
close $dump
if {$buffers == 0} {
  puts stderr "clock_tree_picture: no clock tree below $clock_name"
  exit 1
}
