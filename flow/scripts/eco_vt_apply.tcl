# Applies the swaps of flow/scripts/eco_vt.tcl to the routed database in a
# session of its own. The swaps are judged on extracted parasitics, and
# extract_parasitics drops the wires' patches from the database it reads; a
# database written from that session had 141 wires, vias and pins missing from
# its GDS and thousands of spacing and enclosure violations (run rel1). This
# session reads the routed database again, changes masters only and writes it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# the list names cells as the timer does, without the database's escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set file [open $::env(REPORTS_DIR)/eco_vt_swaps.txt]
set applied 0
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name old new
  if {![dict exists $by_name $name]} {
    utl::error FLW 944 "No cell $name in the routed database."
  }
  set inst [dict get $by_name $name]
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 945 "$name is [[$inst getMaster] getName], not $old."
  }
  set master [$db findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 946 "Could not make $name a $new."
  }
  incr applied
}
close $file
utl::info FLW 947 "Applied $applied swaps to the routed database."
orfs_write_db $::env(RESULTS_DIR)/6_1_swapped.odb
