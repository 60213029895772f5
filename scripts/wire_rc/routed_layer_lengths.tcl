set database $::env(DATABASE)
set output $::env(OUTPUT)
read_db $database

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set layers [$tech getLayers]

# header
set columns {net type pins hpwl}
foreach layer $layers {
  lappend columns [$layer getName]
}
set stream [open $output w]
puts $stream [join $columns ,]

foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ne "SIGNAL" && $type ne "CLOCK" } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr ([$box xMin] + [$box xMax]) / 2]
    lappend ys [expr ([$box yMin] + [$box yMax]) / 2]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr ([$box xMin] + [$box xMax]) / 2]
    lappend ys [expr ([$box yMin] + [$box yMax]) / 2]
  }
  set pins [llength $xs]
  if { $pins < 2 } {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]]
  set lengths [drt::route_layer_lengths $wire]
  set row [list [$net getName] [string tolower $type] $pins [ord::dbu_to_microns $hpwl]]
  set index 0
  foreach layer $layers {
    set value [lindex $lengths $index]
    if { [$layer getRoutingLevel] > 0 } {
      set value [ord::dbu_to_microns $value]
    }
    lappend row $value
    incr index
  }
  puts $stream [join $row ,]
}
close $stream
puts "done [clock format [clock seconds]]"
