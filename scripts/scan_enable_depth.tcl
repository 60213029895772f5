# Depth of the scan enable's tree: walks from the scan_en port through buffers,
# hold buffers and inverters to every other input pin that it reaches, and prints
# how many such pins there are and behind how many of those cells the deepest lies.
# Measures and does not judge.
#   DB=X.odb openroad -no_splash -threads 1 -exit scripts/scan_enable_depth.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set start [[$block findBTerm scan_en] getNet]
set frontier [list $start]
set depth 0
set maxd 0
set sinks 0
set seen [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]
      set m [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $m]} {
        foreach o [$inst getITerms] {
          if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
            set on [$o getNet]
            if {![dict exists $seen [$on getName]]} { dict set seen [$on getName] 1; lappend next $on }
          }
        }
      } else {
        incr sinks
        set maxd $depth
      }
    }
  }
  set frontier $next
  incr depth
}
puts "scan_en: $sinks sink pins, deepest behind $maxd buffers or inverters, [dict size $seen] nets"
