set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [$core xMin]

# CAPTURE CLUSTERS
# Each lane's capture flops are fixed in the rows of their pins, the rising-edge flop nearer the
# pin and the falling-edge flop beside it, all at one distance from the edge. Data routes are
# then equal in length, and the lane clock comes in from the middle of the column.
set cluster_offset [expr {round(1.08 * $dbu)}]
set captures [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^lanes\\\[([0-9]+)\\\]\.u_receiver/u_capture/(rise|fall)_(data|ctl)_q(\\\[([0-9]+)\\\])?} \
      [$inst getName] -> lane edge kind - bit]} {
    set pin [expr {$kind eq "ctl" ? "rx_ctl$lane" : "rx_data$lane\[$bit\]"}]
    dict set captures $pin $edge $inst
  }
}

set rows [$block getRows]
set placed 0
dict for {pin flops} $captures {
  set box [[[$block findBTerm $pin] getBPins] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $core_left + $cluster_offset} {
      continue
    }
    if {$nearest eq "" || abs([$row_box yMin] - $pin_y) < abs([[$nearest getBBox] yMin] - $pin_y)} {
      set nearest $row
    }
  }
  set x [expr {$core_left + $cluster_offset}]
  set y [[$nearest getBBox] yMin]
  foreach edge {rise fall} {
    set inst [dict get $flops $edge]
    $inst setOrient [$nearest getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr placed
  }
}
utl::info FLW 104 "$placed capture flops placed beside their pins"
