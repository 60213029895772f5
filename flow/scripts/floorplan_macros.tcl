source [file join [file dirname [info script]] floorplan_geometry.tcl]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_fixed {block name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# bank rows
# banks 2k and 2k+1 take the two writes of one beat, so they form a mirrored
# pair whose pin edges face a shared channel. West half banks fill the west
# quadrants and east half banks the east quadrants, pairs from the outer core
# edge inwards, north row first. North banks are flipped so that every clock
# pin lies next to the band.
set banks [instances_of $block fakeram_256x64]
set half [expr {[llength $banks] / 2}]
set north_count [expr {($half + 1) / 2}]
foreach name $banks {
  set bank [lsearch -exact $banks $name]
  set side [expr {$bank < $half ? "west" : "east"}]
  set slot [expr {$bank % $half}]
  set north [expr {$slot < $north_count}]
  if {!$north} {
    set slot [expr {$slot - $north_count}]
  }
  set pair_index [expr {$slot / 2}]
  set first_of_pair [expr {$slot % 2 == 0}]

  if {$side eq "west"} {
    set pair_left [expr {$core_left + $pair_index * ($pair_width + 2 * $halo)}]
    set pins_east $first_of_pair
  } else {
    set pair_left [expr {$core_right - $pair_width - $pair_index * ($pair_width + 2 * $halo)}]
    set pins_east [expr {!$first_of_pair}]
  }
  set x [expr {$pins_east ? $pair_left : $pair_left + $bank_width + $pair_channel}]
  set y [expr {$north ? $core_top - $bank_height : $core_bottom}]

  if {$north} {
    set orientation [expr {$pins_east ? "R180" : "MX"}]
  } else {
    set orientation [expr {$pins_east ? "MY" : "R0"}]
  }
  place_fixed $block $name $x $y $orientation
}

# tag rams
# two mirrored pairs stand on the south edge of the band, one on each side of
# the centre column, so that the column stays open to the south pins.
set tags [instances_of $block fakeregfile_32x46]
set tag_pair_width [expr {2 * $tag_width + $tag_channel}]
set tag_y [expr {$band_bottom + $halo}]
foreach name $tags {
  set way [lsearch -exact $tags $name]
  if {$way < 2} {
    set pair_left [expr {$column_left - $tag_pair_width}]
  } else {
    set pair_left [expr {$column_right}]
  }
  if {$way % 2 == 0} {
    place_fixed $block $name $pair_left $tag_y MY
  } else {
    place_fixed $block $name [expr {$pair_left + $tag_width + $tag_channel}] $tag_y R0
  }
}
