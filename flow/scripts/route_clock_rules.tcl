# clock nets at the default rule
# the tree builder gives the root of every clock net, gated ones included,
# double spacing. In run route3, 67 of the 117 gcells still over capacity
# after 30 rounds held a clock net, and one root took 200 tracks' worth of a
# gcell with room for one.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 940 "Took the non-default rule off $count clock nets."

# the flow's repair after global route is replaced by route_repair.tcl
set ::env(SKIP_INCREMENTAL_REPAIR) 1
