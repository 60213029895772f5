source $::env(VIEWS_PLATFORM)

# the kit's libraries give timing groups on output pins
suppress_msg 1212

set corner $::env(VIEWS_CORNER)
set flat $::env(VIEWS_FLAT_DIR)
set work $::env(VIEWS_CHECK_DIR)
set tolerance $::env(VIEWS_TOLERANCE_PS)

proc read_table {path} {
  set file [open $path]
  set rows [lmap line [split [string trim [read $file]] \n] {split $line \t}]
  close $file
  return $rows
}

foreach lib $views_platform([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_liberty -max $::env(VIEWS_MODEL)
read_liberty -min $::env(VIEWS_MODEL_MIN)
read_verilog $flat/wrapper.v
link_design ivrea_srl_wrapper

# the same port constraints, with each reference register replaced by its
# clock arrival in the flat timing, late for -max and early for -min
set arrivals {}
foreach row [read_table $flat/references.tsv] {
  lassign $row pin late early
  dict set arrivals $pin max $late
  dict set arrivals $pin min $early
}
set sdc [open $flat/constraints.sdc]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set lines {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line -> kind delay head pin tail]} {
    if {[regexp { -max } $line]} {
      set sides max
    } elseif {[regexp { -min } $line]} {
      set sides min
    } else {
      set sides {max min}
    }
    foreach side $sides {
      set offset [dict get $arrivals $pin $side]
      set shifted [expr {$kind eq "input" ? $delay + $offset : $delay - $offset}]
      set options [expr {[llength $sides] > 1 ? "-$side " : ""}]
      lappend lines "set_${kind}_delay $shifted $options$head$tail"
    }
    continue
  } elseif {[string match "*-reference_pin*" $line]} {
    error "unread reference pin in: $line"
  } elseif {[string match "current_design *" $line]} {
    continue
  }
  lappend lines $line
}
set translated [open $work/wrapper.sdc w]
puts $translated [join $lines \n]
close $translated
read_sdc $work/wrapper.sdc

# the model's arcs already carry the derates
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */ivrea_srl]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */ivrea_srl]

# exceptions and case analysis hold inside the flat block only
source flow/scripts/views_ports.tcl
set excepted [exception_ports $text]

# every port against the flat timing
proc worse {difference other} {
  if {$other eq "INF"} {
    return 0
  }
  expr {$difference eq "INF" || abs($difference) > abs($other)}
}

set failures 0
set compared 0
set clocks {}
set worst {}
foreach row [read_table $flat/ports.tsv] {
  lassign $row name kind flat_setup flat_hold
  if {$kind eq "clock"} {
    lappend clocks $name
    continue
  }
  if {$name in $excepted} {
    continue
  }
  set port [get_ports $name]
  if {[llength $port] != 1} {
    error "port $name is missing from the model"
  }
  set base [regsub {\[[0-9]+\]$} $name ""]
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] property {slack_max slack_min} {
    set model_slack [get_property $port $property]
    if {$flat_slack eq "INF" || $model_slack eq "INF"} {
      set difference [expr {$flat_slack eq $model_slack ? 0.0 : "INF"}]
    } else {
      set difference [expr {$model_slack - $flat_slack}]
    }
    incr compared
    if {$difference eq "INF" || abs($difference) > $tolerance} {
      incr failures
      puts [format "FAIL %-18s %-5s flat %10s model %10s" $name $check $flat_slack $model_slack]
    }
    set key [list $base $check]
    if {![dict exists $worst $key] || [worse $difference [lindex [dict get $worst $key] 0]]} {
      dict set worst $key [list $difference $name $flat_slack $model_slack]
    }
  }
}

puts [format "%-14s %-5s %9s %-18s %10s %10s" port check "diff ps" "worst bit" "flat ps" "model ps"]
dict for {key fields} $worst {
  lassign $key base check
  lassign $fields difference name flat_slack model_slack
  set shown INF
  if {$difference ne "INF"} {
    set shown [format %.3f $difference]
  }
  puts [format "%-14s %-5s %9s %-18s %10s %10s" $base $check $shown $name $flat_slack $model_slack]
}
foreach check {setup hold} {
  set largest [list 0.0 none]
  dict for {key fields} $worst {
    if {[lindex $key 1] eq $check && [worse [lindex $fields 0] [lindex $largest 0]]} {
      set largest [lrange $fields 0 1]
    }
  }
  lassign $largest difference name
  if {$difference ne "INF"} {
    set difference [format %.3f $difference]
  }
  puts "largest $check difference: $difference ps at $name"
}
puts "not compared: clock ports [join $clocks { }], ports under exceptions or case analysis [join $excepted { }]"
puts "corner $corner: $compared slacks of [llength [read_table $flat/ports.tsv]] ports compared, $failures beyond $tolerance ps"
if {$failures > 0} {
  puts "VIEWS TIMING FAIL"
  exit 1
}
puts "VIEWS TIMING PASS"
