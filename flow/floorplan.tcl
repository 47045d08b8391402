# OUTLINE
# The core was sized from the synthesized cells and macros at 52% utilization, 1.5 wide to 1 high.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 103 [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area $utilization]

set outline [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
puts $outline [format "core_width_um %.3f\ncore_height_um %.3f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization_pct %.2f" \
  $core_width $core_height $cell_area $macro_area $utilization]
close $outline

source flow/scan.tcl
