set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PROJECT_DIR)/flow/scripts/cts_leaf_groups.tcl

# clock gates cloned at their registers
# the placer puts each gate beside its enable logic, and in run route4 the
# lookup's load gate stood 88 um from the first buffer of its own tree, while
# a FIFO entry's registers spread over 140 um. Each gate is cloned once for
# every group of its registers no wider than the leaf span, and each clone
# stands at the centre of its group and drives it directly. The tree is then
# built down to the gates and leaf buffers only (CTS_ARGS -clk_nets), so that
# every register sits one cell below the tree. Gates and leaf buffers take the
# registers' and clock buffers' Vt, so that gated and free branches scale
# alike from the slow to the fast corner.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set max_span [expr {round($::leaf_span_um * [$block getDbUnitsPerMicron])}]
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [leaf_groups $sinks $max_span $::leaf_sinks]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
      set net $output
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$load findITerm $pin] connect $net
      }
      incr clones
    }
    $clone swapMaster [$db findMaster [leaf_master gate [llength $group]]]
    lassign [centre_of $group] x y
    $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] $y
    $clone setPlacementStatus PLACED
    incr index
  }
}
# free registers in leaf groups
# the registers without a gate get a leaf buffer for each group, so that the
# tree builder sees gates and leaf buffers alike as the sinks of one tree
set buffers 0
foreach root_name {clk_root pclk} {
  set root [$block findNet $root_name]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [leaf_groups $sinks $max_span $::leaf_sinks] {
    set leaf_master [$db findMaster [leaf_master buffer [llength $group]]]
    set buffer [odb::dbInst_create $block $leaf_master "clkleaf_${root_name}_$index"]
    set net [odb::dbNet_create $block "${root_name}_leaf$index"]
    $net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$load findITerm $pin] connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    lassign [centre_of $group] x y
    $buffer setLocation [expr {$x - [$leaf_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr index
    incr buffers
  }
}
utl::info FLW 914 "Added $buffers leaf buffers for the registers without a gate."
utl::info FLW 915 "Cloned [llength $gates] clock gates into [expr {[llength $gates] + $clones}], each at the centre of its registers."
detailed_placement -max_displacement {40 20}
check_placement
