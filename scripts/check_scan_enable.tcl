# the scan enable is timed in the shift mode: every scan flip-flop's SE pin and
# every clock gate's test enable ends a path from scan_en, for setup and for
# hold. Fails when a pin is left out, for example by case analysis on scan_en.
# usage, from the project's root:
#   SCAN_ENABLE_DB=X.odb [SCAN_ENABLE_SDC=...] [SCAN_ENABLE_CORNER=FF] [SCAN_ENABLE_TREE=0|1] \
#     openroad -no_splash -exit scripts/check_scan_enable.tcl
# prints CHECK scan_enable PASS or FAIL as its last line

proc finish {verdict detail} {
  puts "CHECK scan_enable $verdict $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db [setting SCAN_ENABLE_DB ""]
set sdc [setting SCAN_ENABLE_SDC flow/constraints/ivrea_srl_shift.sdc]
set corner [setting SCAN_ENABLE_CORNER FF]
set tree [setting SCAN_ENABLE_TREE 0]
if {$db eq "" || ![file isfile $db]} {
  puts stderr "check_scan_enable: database '$db' not found"
  finish FAIL error
}
if {![file isfile $sdc]} {
  puts stderr "check_scan_enable: constraints '$sdc' not found"
  finish FAIL error
}
if {$corner ni {SS TT FF}} {
  puts stderr "check_scan_enable: corner '$corner' is none of SS, TT, FF"
  finish FAIL error
}

# libraries of the corner, all three flavours, and the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set lib $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$release
    if {![file isfile $lib]} {
      puts stderr "check_scan_enable: cell library $lib not found"
      finish FAIL error
    }
    read_liberty $lib
  }
}
foreach name {fakeram_256x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$name.lib
}

read_db $db
set ::clock_tree_built $tree
read_sdc $sdc

# the test enables: SE of every scan flip-flop and of every clock gate
set block [ord::get_db_block]
set wanted [dict create]
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr gates
  } else {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "check_scan_enable: [$inst getName]/SE is not connected"
    finish FAIL unconnected
  }
  dict set wanted [$inst getName]/SE 1
}
if {$flops == 0 || $gates == 0} {
  puts "check_scan_enable: $flops scan flip-flops and $gates clock gates found"
  finish FAIL error
}
puts "check_scan_enable: $flops scan flip-flops and $gates clock gates in $db"

# the endpoints of paths from scan_en, for setup and for hold
set missing_total 0
foreach side {max min} {
  set reached [dict create]
  set worst ""
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side \
    -group_path_count [expr {2 * [dict size $wanted]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set iterm [sta::sta_to_db_pin [$end pin]]
    if {$iterm ne "NULL"} {
      dict set reached [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set missing {}
  dict for {pin -} $wanted {
    if {![dict exists $reached $pin]} {
      lappend missing $pin
    }
  }
  set worst_ps [expr {$worst eq "" ? "none" : [format %.1f [expr {$worst * 1e12}]]}]
  puts "check_scan_enable: [expr {$side eq "max" ? "setup" : "hold"}] at $corner: [dict size $reached] endpoints timed from scan_en, worst slack $worst_ps ps, [llength $missing] of [dict size $wanted] test enables not reached"
  foreach pin [lrange $missing 0 4] {
    puts "  not reached: $pin"
  }
  incr missing_total [llength $missing]
}
if {$missing_total > 0} {
  finish FAIL "$missing_total"
}
finish PASS "[dict size $wanted]"
