# Wires of an ECO that lie closer to a clock wire than the clock's non-default spacing. A wire
# counts as the ECO's when its net's wiring differs from that of the start database.
foreach name {NDR_START NDR_ODB NDR_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(NDR_START) $::env(NDR_ODB)] {
  if {![file isfile $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}

read_db $::env(NDR_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(NDR_START)
set start_block [[$start_db getChip] getBlock]

# WIRE SHAPES
# Each routed segment of a net as {layer xmin ymin xmax ymax}, vias left out.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# CLOCK WIRES BY LAYER AND BIN
set bin [expr {5 * $dbu}]
set clock_bins {}
set spacing {}
set clock_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  incr clock_nets
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        dict set spacing [$layer getName] [$layer_rule getSpacing]
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend clock_bins "$layer $bx $by" [list [$net getName] $x1 $y1 $x2 $y2]
      }
    }
  }
}
if {!$clock_nets} {
  puts "FAIL no net carries a non-default rule"
  exit 1
}

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set start_net [$start_block findNet [$net getName]]
  if {$start_net eq "NULL" || [lsort [wire_shapes $net]] ne [lsort [wire_shapes $start_net]]} {
    lappend changed $net
  }
}

# GAPS
set close_shapes 0
set close_nets {}
set report [open $::env(NDR_REPORT) w]
foreach net $changed {
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {![dict exists $spacing $layer]} {
      continue
    }
    set limit [dict get $spacing $layer]
    set nearest {}
    for {set bx [expr {($x1 - $limit) / $bin}]} {$bx <= ($x2 + $limit) / $bin} {incr bx} {
      for {set by [expr {($y1 - $limit) / $bin}]} {$by <= ($y2 + $limit) / $bin} {incr by} {
        if {![dict exists $clock_bins "$layer $bx $by"]} {
          continue
        }
        foreach clock [dict get $clock_bins "$layer $bx $by"] {
          lassign $clock clock_net cx1 cy1 cx2 cy2
          set dx [expr {max($cx1 - $x2, $x1 - $cx2, 0)}]
          set dy [expr {max($cy1 - $y2, $y1 - $cy2, 0)}]
          set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
          if {$gap < $limit && (![llength $nearest] || $gap < [lindex $nearest 0])} {
            set nearest [list $gap $clock_net]
          }
        }
      }
    }
    if {[llength $nearest]} {
      incr close_shapes
      dict set close_nets [$net getName] 1
      puts $report [format "%s %s %.3f %.3f %.3f %.3f gap %.3f um to %s (rule %.3f um)" [$net getName] $layer \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
        [expr {[lindex $nearest 0] / $dbu}] [lindex $nearest 1] [expr {double($limit) / $dbu}]]
    }
  }
}
close $report
puts "[llength $changed] signal nets changed their wiring, $clock_nets nets carry a non-default rule"
puts "$close_shapes changed wire segments on [dict size $close_nets] nets lie within the non-default spacing of a clock wire"
