# clock leaves at most 15 um across, one cell below the tree
# the tree builder stops each branch at up to 15 sinks over a sub-region of
# up to 35 x 18 um, and a FIFO entry's registers lie spread along the
# consumers of their data. In run route1, 305 clock pins were over the 60 ps
# clock slew limit at TT on such leaves. Registers are therefore driven in
# groups no wider than the span: behind a gate, by a clone of the gate at the
# group's centre, and on free branches by a leaf buffer. Every register then
# sits exactly one cell below the tree at every corner.
set ::leaf_span_um 15
set ::leaf_sinks 16

# leaf cells sized by their registers
# each size is chosen for about 30 ps at the slow corner with the group's
# load (0.6 fF a clock pin and up to 15 um of wire), so that groups of one
# and of sixteen registers arrive together.
proc leaf_master {kind count} {
  set sizes [dict create \
    gate {2 ICGx1 5 ICGx2 10 ICGx4 16 ICGx5} \
    buffer {5 BUFx2 10 BUFx3 16 BUFx4f}]
  foreach {limit name} [dict get $sizes $kind] {
    if {$count <= $limit} {
      return ${name}_ASAP7_75t_L
    }
  }
  return ${name}_ASAP7_75t_L
}

proc centre_of {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

proc leaf_groups {sinks max_span max_sinks} {
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($span_x + $span_y <= $max_span && [llength $sinks] <= $max_sinks)} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  concat [leaf_groups [lrange $sorted 0 [expr {$middle - 1}]] $max_span $max_sinks] \
    [leaf_groups [lrange $sorted $middle end] $max_span $max_sinks]
}

