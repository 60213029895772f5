source $::env(VIEWS_PLATFORM)

# the kit's libraries give timing groups on output pins
suppress_message STA 1212

set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_CHECK_DIR)

foreach lib $views_platform([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
write_sdc -no_timestamp $work/constraints.sdc
set block [ord::get_db_block]

# slack at every signal port
# a clock port carries the slack of the whole block, so it is marked and left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports [open $work/ports.tsv w]
set directions {}
set indices {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [get_ports $name]
  set direction [string tolower [$bterm getIoType]]
  set kind [expr {$name in $clock_ports ? "clock" : $direction}]
  # an unconnected port has no paths, whatever slack the timer gives it
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  if {[llength [[$bterm getNet] getITerms]] == 0} {
    set slacks {INF INF}
  }
  puts $ports [join [list $name $kind {*}$slacks] \t]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend indices $base $index
  } else {
    set base $name
  }
  dict set directions $base $direction
}
close $ports

# clock arrival at each reference register of the port budgets
set references [open $work/references.tsv w]
set sdc [open $work/constraints.sdc]
set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} [read $sdc]]]
close $sdc
foreach reference $pins {
  regexp {\{([^\}]*)\}} $reference -> pattern
  set pin [get_pins $pattern]
  if {[llength $pin] != 1} {
    error "reference pin $pattern matches [llength $pin] pins"
  }
  puts $references [join [list $pattern [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $references

# the block as one instance of its timing model
set wrapper [open $work/wrapper.v w]
puts $wrapper "module ivrea_srl_wrapper ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
  set range ""
  if {[dict exists $indices $base]} {
    set bits [dict get $indices $base]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $wrapper "  $direction $range$base;"
}
puts $wrapper "  ivrea_srl u_block ([join [lmap base [dict keys $directions] {string cat .$base ($base)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
