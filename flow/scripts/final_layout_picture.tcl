read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dump [open $::env(LAYOUT_BOXES) w]

proc put_box {dump kind label box} {
  puts $dump "$kind $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $dump "dbu [$block getDefUnits]"
put_box $dump die - [$block getDieArea]

# cells by the unit prefix of their name
# yosys joins some flattened names with a dot, others with a slash
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    put_box $dump macro [string map {\\ ""} $name] [$inst getBBox]
    continue
  }
  if {![regexp {^(u_[^/.]+)[/.]} $name -> unit]} {
    set unit -
  }
  put_box $dump cell $unit [$inst getBBox]
}

close $dump
