read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dump [open $::env(LAYOUT_BOXES) w]

proc put_box {dump kind box} {
  puts $dump "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $dump die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match {*TAPCELL*} [$master getName]]} {
    continue
  } else {
    set kind logic
  }
  put_box $dump $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $dump pin $box
    }
  }
}
close $dump
