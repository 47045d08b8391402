set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_middle [expr {($die_left + $die_right) / 2}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Pins on the side edges use M4, on the top and bottom edges M5.
set side_layer M4
set end_layer M5
set side_size {0.2 0.024}
set end_size {0.024 0.2}

# A run of pins from (x, y) in steps of (dx, dy).
proc place_run {names layer size x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# LANES, WEST
# Lane 0 is at the north end. Each lane's pins are centred on its clock pin, one capture
# row pair per pin, so the data and clock routes to the capture flops stay short and alike.
set lane_height [expr {$core_height / 4}]
set lane_pitch 1.08
foreach lane {0 1 2 3} {
  set centre [expr {$core_bottom + $core_height - ($lane + 0.5) * $lane_height}]
  set names [list rx_rst_n$lane]
  for {set bit 13} {$bit >= 7} {incr bit -1} { lappend names "rx_data$lane\[$bit\]" }
  lappend names rx_clk$lane
  for {set bit 6} {$bit >= 0} {incr bit -1} { lappend names "rx_data$lane\[$bit\]" }
  lappend names rx_ctl$lane
  place_run $names $side_layer $side_size $die_left [expr {$centre + 8 * $lane_pitch}] 0 [expr {-$lane_pitch}]
}

# CLOCKS AND RESETS, NORTH
place_run {cfg_rst_n cfg_clk core_clk core_rst_n} $end_layer $end_size [expr {$die_middle - 1.5 * 2.16}] $die_top 2.16 0

# AXI4-STREAM, EAST
set names {m_axis_tvalid m_axis_tready m_axis_tlast}
for {set bit 63} {$bit >= 0} {incr bit -1} { lappend names "m_axis_tdata\[$bit\]" }
set stream_pitch 0.96
set stream_top [expr {($die_top + $die_bottom) / 2 + ([llength $names] - 1) * $stream_pitch / 2}]
place_run $names $side_layer $side_size $die_right $stream_top 0 [expr {-$stream_pitch}]

# SCAN, SOUTH WEST
# Lane chains first, beside the lane groups.
set names {scan_en scan_mode}
for {set chain 0} {$chain < 12} {incr chain} { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
set port_pitch 0.96
place_run $names $end_layer $end_size [expr {$die_left + 6.0}] $die_bottom $port_pitch 0

# AXI4-LITE, SOUTH
set names {}
foreach port [get_ports s_axil_*] { lappend names [get_name $port] }
set names [lsort -dictionary $names]
set lite_start [expr {$die_middle - ([llength $names] - 1) * $port_pitch / 2 + 10.0}]
place_run $names $end_layer $end_size $lite_start $die_bottom $port_pitch 0
