# Detailed routing of the timing ECO, from the database that
# flow/scripts/eco_timing.tcl saved after its global route.
#
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that kept its wires from the first routing, once it rips that net up to mend
# a violation beside a new or resized cell (runs eco1 and eco2, on the same
# four pins both times). Such a stop names its pins; they are appended to
# eco_no_access.txt, and the next session of this script destroys the wires of
# their nets too before routing. flow/eco.mk runs at most four sessions.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_placed.odb 5_3_eco_placed.sdc
set block [ord::get_db_block]

set pin_file $::env(RESULTS_DIR)/eco_no_access.txt
set pins {}
if {[file exists $pin_file]} {
  set f [open $pin_file]
  set pins [split [string trim [read $f]] "\n"]
  close $f
}
set destroyed 0
foreach pin $pins {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 933 "No instance for pin $pin of $pin_file."
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 934 "No instance pin $pin of $pin_file."
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 935 "[llength $pins] pins from earlier stops on DRT-1231; wires of $destroyed nets destroyed."

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set drt_log ""
if {[catch {tee -variable drt_log [list detailed_route {*}$drt_args]} message]} {
  set found [regexp -all -inline {Pin (\S+) does not have access point} "$drt_log\n$message"]
  if {[llength $found] == 0} {
    error $message
  }
  set f [open $pin_file a]
  foreach {line pin} $found {
    puts $f $pin
  }
  close $f
  utl::error FLW 936 "Detailed route stopped on [expr {[llength $found] / 2}] pins without an access point; listed in $pin_file for the next session."
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
