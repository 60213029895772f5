# Routes the nets that flow/scripts/eco_patch.tcl changed, keeping every
# other wire, then fills and writes the final database of the ECO.
#
# A patch that the router cannot finish clean is dropped: the route's
# violations or a stop are written to eco_patch_dropped.txt, no database is
# written, and the make recipe takes the swapped database as it was.
#
# The router can stop early with DRT-1231 (a pin without an access point) on
# a net that the patch did not touch. That net loses its wire too and the
# route starts again, at most four times. Every other kept net's wire is
# compared before and after, and those that changed are listed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_patch_grt.odb 6_1_unconstrained.sdc
set block [ord::get_db_block]

# nets that the patch changed; with none, the swapped database is final
set changed [dict create]
set file [open $::env(REPORTS_DIR)/eco_patch_changes.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    dict set changed [lindex $line 1] 1
  }
}
close $file

# one line a net: wire entries and a checksum of the wire data
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set count [$wire length]
  set words {}
  for {set i 0} {$i < $count} {incr i} {
    lappend words [$wire getData $i] [$wire getOpcode $i]
  }
  return "$count [zlib crc32 [join $words ,]]"
}
proc kept_digests {block} {
  set digests [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set digests [$net getName] [wire_digest $net]
    }
  }
  return $digests
}

proc find_pin {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set split [string last / $name]
  set wanted [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $wanted} {
      return [$inst findITerm [string range $name [expr {$split + 1}] end]]
    }
  }
  return NULL
}

# the patch is given up and the session ends without writing a database
proc drop_patch {reason} {
  set file [open $::env(REPORTS_DIR)/eco_patch_dropped.txt w]
  puts $file "patch dropped: $reason"
  close $file
  utl::warn FLW 990 "Patch dropped: $reason"
  exit 0
}
file delete -force $::env(REPORTS_DIR)/eco_patch_dropped.txt

set extra_nets [dict create]
if {[dict size $changed] == 0} {
  utl::info FLW 987 "The patch changed no net; no route."
} else {
  set drt_args ""
  append_env_var drt_args dbProcessNode -db_process_node 1
  append_env_var drt_args OR_SEED -or_seed 1
  append_env_var drt_args OR_K -or_k 1
  append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  set before [kept_digests $block]
  utl::info FLW 988 "[dict size $changed] changed nets to route; [dict size $before] nets keep their wires."
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_patch_drc.rpt -verbose 1 {*}$drt_args} message]
    set text [utl::teeStringEnd]
    utl::info FLW 989 "Detailed route attempt $attempt took [expr {[clock seconds] - $start}] s."
    if {!$failed} {
      break
    }
    set nets [dict create]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} "$text\n$message"] {
      set iterm [find_pin $block $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {[dict size $nets] == 0 || $attempt == 4} {
      drop_patch "the detailed route stopped in attempt $attempt: $message"
    }
    dict for {name net} $nets {
      dict set extra_nets $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 991 "Attempt $attempt stopped on pins without an access point; [dict size $nets] more nets\
      lose their wires: [join [dict keys $nets] { }]"
  }
  if {![design_is_routed]} {
    drop_patch "the route left unrouted nets"
  }
  set violations 0
  set file [open $::env(REPORTS_DIR)/6_eco_patch_drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
  if {$violations > 0} {
    drop_patch "the route ended with $violations violations (6_eco_patch_drc.rpt)"
  }

  # every other net keeps its wire exactly
  set kept 0
  set differ {}
  dict for {name digest} $before {
    if {[dict exists $extra_nets $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_digest $net] ne $digest} {
      lappend differ $name
    } else {
      incr kept
    }
  }
  utl::info FLW 993 "$kept nets kept their wires unchanged; [dict size $extra_nets] lost them for pin access;\
    [llength $differ] changed."
  # the router may move a neighbour's wire to make room; those nets are
  # listed, and the sign-off checks judge the routed result
  if {[llength $differ] > 0} {
    utl::warn FLW 994 "Nets outside the patch whose wires changed: [join [lrange $differ 0 19] { }]"
    set file [open $::env(REPORTS_DIR)/eco_patch_rewired.txt w]
    puts $file [join $differ "\n"]
    close $file
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
