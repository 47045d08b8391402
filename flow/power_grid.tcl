set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7

# BUMP MESH
# M8 and M9 strap pairs lie on the 25 um bump grid, with a VDD or a VSS pad over each crossing
# in a checkerboard. The straps over the bank field are twice as wide, since the banks draw
# about 2.8 W/mm2 there.
set bump_pitch 25.0
set bump_offset 10.0
set narrow 0.8
set wide 1.6
set strap_spacing 0.8

set field_left $core_right
set field_right $core_left
set field_bottom $core_top
set field_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set field_left [expr {min($field_left, double([$box xMin]) / $dbu)}]
  set field_right [expr {max($field_right, double([$box xMax]) / $dbu)}]
  set field_bottom [expr {min($field_bottom, double([$box yMin]) / $dbu)}]
  set field_top [expr {max($field_top, double([$box yMax]) / $dbu)}]
}

# Straps of one layer in runs of equal width: narrow outside the field, wide over it.
proc add_bump_straps {layer first last field_first field_last pitch offset narrow wide spacing} {
  set widths {}
  for {set at [expr {$first + $offset}]} {$at + 2 * $wide + $spacing <= $last} {set at [expr {$at + $pitch}]} {
    lappend widths [expr {$at >= $field_first && $at <= $field_last ? $wide : $narrow}]
  }
  set column 0
  while {$column < [llength $widths]} {
    set width [lindex $widths $column]
    set count 1
    while {$column + $count < [llength $widths] && [lindex $widths [expr {$column + $count}]] == $width} {
      incr count
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {$offset + $column * $pitch}] -number_of_straps $count
    incr column $count
  }
}

add_bump_straps M8 $core_bottom $core_top $field_bottom $field_top $bump_pitch $bump_offset $narrow $wide $strap_spacing
add_bump_straps M9 $core_left $core_right $field_left $field_right $bump_pitch $bump_offset $narrow $wide $strap_spacing

# The default via arrays above M6 break the cut spacing rules, so their cut pitches are set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORY GRID
# The memories' supply pins are horizontal M4 bars across the whole macro. M5 straps at a
# finer pitch cross them and join the core's M6 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_32x46} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
