set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# clock wires on M5
# the platform estimates clock wires at about 51 ohm/um, almost three times
# the resistance of M5 where the trunk and branches are routed.
set_wire_rc -clock -layer M5

# sram clock pins off the tree
# the tree builder would give the macros a tree of their own with an early
# arrival, so their clock pins are taken off here and hung on the register
# tree afterwards.
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::sram_clock_pins {
  lassign $pin name mterm
  [[$block findInst $name] findITerm $mterm] disconnect
}
utl::info FLW 910 "Took [llength $::sram_clock_pins] macro clock pins off net [$clock_net getName]."

# root buffer at the die centre
# the clock pin sits on the south edge, so the buffer moves every load off the
# port net and the tree is built from the middle of the band.
set die [$block getDieArea]
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set root_x [expr {([$die xMin] + [$die xMax] - [$root_master getWidth]) / 2}]
set root_y [expr {([$die yMin] + [$die yMax] - [$root_master getHeight]) / 2}]
set root [odb::dbInst_create $block $root_master clk_root_buffer]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  set load [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$load findITerm $pin] connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
utl::info FLW 911 "Clock root buffer at [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] um."
source $::env(PROJECT_DIR)/flow/scripts/cts_gates.tcl
