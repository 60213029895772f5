# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays from M6 up break the cut spacing of the kit, so each
# connection above M6 gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tag ram channels
# the short rows between the two tag RAMs of a pair hold their hold buffers and
# a clock buffer, yet reach a regular M5 strap at one end only. Each channel
# gets one more pair, halfway between two regular ones.
source [file join [file dirname [info script]] floorplan_geometry.tcl]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46" || [$inst getOrient] ne "MY"} {
    continue
  }
  set channel_centre [expr {[[$inst getBBox] xMax] / double($dbu) + $tag_channel / 2}]
  set offset [expr {round(($channel_centre - $core_left - 3.0) / 5.4) * 5.4 + 3.0}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}

# sram grids
# the macros bring their supply as M4 bars across the full width. The core M5
# straps run over the bank RAMs and are tied down to those bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# a tag RAM draws about twice the power of a bank RAM on a seventh of its area,
# so it gets M5 straps of its own at 1.08 um in place of the core pair over it.
# The grid has no halo, because a halo would also cut the core straps beside it.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0 0 0 0}
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
