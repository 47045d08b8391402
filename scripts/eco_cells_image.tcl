# Writes a picture of a database with the cells that an ECO added highlighted, for its run record.
read_db $::env(IMAGE_ODB)
set cells [open $::env(IMAGE_CELLS)]
set count 0
while {[gets $cells line] >= 0} {
  select -type Inst -name [lindex $line 0] -highlight 0
  incr count
}
close $cells
if {!$count} {
  puts "no cells to highlight in $::env(IMAGE_CELLS)"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set box [$block getDieArea]
save_image -area [list 0 0 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] -width 900 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
exit
