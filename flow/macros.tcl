set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site 0.054
set row 0.27

# A location on the site and row grid, from the core's lower left corner.
proc on_grid {x y site row left bottom} {
  set x [expr {$left + round(($x - $left) / $site) * $site}]
  set y [expr {$bottom + round(($y - $bottom) / $row) * $row}]
  return [list $x $y]
}

# LANE FIFOS
# One FIFO per lane group, lane 0 at the north. Its pins face west, towards the capture
# flops between it and the lane's pins.
set fifo_offset 8.64
set fifo_height 16.8
set lane_height [expr {$core_height / 4}]
set fifos {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend fifos $inst }
    fakeregfile_128x64 { lappend banks $inst }
  }
}

foreach fifo $fifos {
  set name [$fifo getName]
  regexp {([0-9]+)} $name -> lane
  set centre [expr {$core_bottom + $core_height - ($lane + 0.5) * $lane_height}]
  set location [on_grid [expr {$core_left + $fifo_offset}] [expr {$centre - $fifo_height / 2}] $site $row $core_left $core_bottom]
  place_macro -macro_name $name -location $location -orientation R0
}

# ACCUMULATOR BANKS
# Two rows of four in the centre. In each row two pairs face each other across a vertical
# channel, where the pipes and the crossbar sit. The north row is mirrored, so the address,
# enable and clock pins of all eight banks face the gap between the rows.
set bank_width 8.36
set bank_height 33.6
set channel [expr {0.14 * $core_width}]
set back_gap 2.16
set row_gap [expr {0.12 * $core_height}]
set pair_width [expr {2 * $bank_width + $channel}]
set field_width [expr {2 * $pair_width + $back_gap}]
set field_left [expr {$core_left + 0.55 * $core_width - $field_width / 2}]
set field_middle [expr {$core_bottom + $core_height / 2}]
set orientations {{MY R0} {R180 MX}}

foreach bank $banks {
  set name [$bank getName]
  regexp {([0-9]+)} $name -> index
  set bank_row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  set x [expr {$field_left + $pair * ($pair_width + $back_gap) + $side * ($bank_width + $channel)}]
  if {$bank_row == 0} {
    set y [expr {$field_middle - $row_gap / 2 - $bank_height}]
  } else {
    set y [expr {$field_middle + $row_gap / 2}]
  }
  set location [on_grid $x $y $site $row $core_left $core_bottom]
  place_macro -macro_name $name -location $location -orientation [lindex $orientations $bank_row $side]
}
