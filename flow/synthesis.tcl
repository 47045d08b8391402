# CELLS PER UNIT
# Hierarchical synthesis keeps each unit's name in its cells' names. A unit is the first level
# below the top, or below the pixel accumulator or the drain, with the copies of a generate
# loop together.
set dbu [[ord::get_db_block] getDefUnits]
set cells [dict create]
set area [dict create]
set copies [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set path [split [$inst getName] /]
  set level [lindex $path 0]
  if {$level in {u_accumulator u_drain} && [llength $path] > 2 && ![string match *_gate* [lindex $path 1]]} {
    set level [lindex $path 1]
  } elseif {[llength $path] == 1} {
    set level top
  }
  regsub -all {\\?\[[0-9]+\\?\]} $level {[*]} unit
  if {![dict exists $cells $unit]} {
    dict set area $unit 0.0
  }
  dict incr cells $unit
  dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set copies $unit $level 1
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-28s %7s %8s %10s" unit copies cells area_um2]
set total 0
foreach unit [lsort [dict keys $cells]] {
  set count [dict get $cells $unit]
  incr total $count
  puts $report [format "%-28s %7d %8d %10.1f" $unit [dict size [dict get $copies $unit]] $count [dict get $area $unit]]
}
puts $report [format "%-28s %7s %8d" total "" $total]
close $report
