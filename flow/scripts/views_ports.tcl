# ports named by an exception or held by case analysis in an sdc text
proc exception_ports {text} {
  set names {}
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_case_analysis)\s} $line]} {
      continue
    }
    foreach {match braced bare} [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+))} $line] {
      foreach port [get_ports [concat $braced $bare]] {
        lappend names [get_full_name $port]
      }
    }
  }
  lsort -unique $names
}
