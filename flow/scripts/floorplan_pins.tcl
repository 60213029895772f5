source [file join [file dirname [info script]] floorplan_geometry.tcl]

proc edge_range {low high} {
  format "%.3f-%.3f" $low $high
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set band_low [expr {$band_bottom + 1.0}]
set band_high [expr {$band_top - 1.0}]
set band_third [expr {($band_high - $band_low) / 3.0}]
set column_low [expr {$column_left + 1.0}]
set column_high [expr {$column_right - 1.0}]
set die_middle [expr {($core_left + $core_right) / 2.0}]

# pass-through enters west across the band
set_io_pin_constraint -region left:[edge_range $band_low $band_high] \
  -pin_names [ports_matching {tex_in[*]}]

# read ports above and below the pass-through output
set_io_pin_constraint -region right:[edge_range [expr {$band_low + 2 * $band_third}] $band_high] \
  -pin_names [ports_matching {rp0_* rp1_*}]
set_io_pin_constraint -region right:[edge_range [expr {$band_low + $band_third}] [expr {$band_low + 2 * $band_third}]] \
  -pin_names [ports_matching {tex_out[*]}]
set_io_pin_constraint -region right:[edge_range $band_low [expr {$band_low + $band_third}]] \
  -pin_names [ports_matching {rp2_* rp3_*}]

# axi at the north end of the centre column, above the dma
set_io_pin_constraint -region top:[edge_range $column_low $column_high] \
  -pin_names [ports_matching {axi_*}]

# apb and scan west of the clocks and resets, task link east of them
set_io_pin_constraint -region bottom:[edge_range $column_low [expr {$die_middle - 3.0}]] \
  -pin_names [ports_matching {apb_* scan_*}]
set_io_pin_constraint -region bottom:[edge_range [expr {$die_middle - 3.0}] [expr {$die_middle + 3.0}]] \
  -pin_names {clk rst_n pclk presetn}
set_io_pin_constraint -region bottom:[edge_range [expr {$die_middle + 3.0}] $column_high] \
  -pin_names [ports_matching {task_*}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# the placement stage runs the pin placer again on every pin that is not
# fixed, and counts the fixed pins against the regions kept in the database.
clear_io_pin_constraints
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
