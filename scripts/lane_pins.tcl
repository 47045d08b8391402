read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# LANE PINS
set rows {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^rx_(data|ctl|clk|rst_n)([0-9]+)(?:\[([0-9]+)\])?$} $name -> kind lane bit]} {
    continue
  }
  set boxes {}
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} {
      continue
    }
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] placed pin shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]

  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[llength $edges] != 1} {
    lappend failures "$name lies on [expr {[llength $edges] ? [join $edges { and }] : {no}}] die edge"
    continue
  }
  lappend rows [list $name $lane $bit [[$box getTechLayer] getName] $x $y [lindex $edges 0]]
}

# Each lane has its clock, its reset, its control and 14 data bits.
foreach lane {0 1 2 3} {
  set count [llength [lsearch -all -index 1 $rows $lane]]
  if {$count != 17} {
    lappend failures "lane $lane has $count placed pins, not 17"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}

# TABLE
# Rows run by lane, each lane from north to south.
set rows [lsort -real -decreasing -index 5 $rows]
set rows [lsort -integer -index 1 $rows]
set file [open $::env(PINS_OUT) w]
puts $file "pin,lane,bit,layer,x_um,y_um,edge"
foreach row $rows {
  lassign $row name lane bit layer x y edge
  puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name $lane $bit $layer $x $y $edge]
}
close $file
puts "[llength $rows] lane pins written to $::env(PINS_OUT)"
