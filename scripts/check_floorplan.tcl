source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed $::env(CHECK_ODB)
read_db $placed
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Each failure names its item, the group of targets that it belongs to.
proc fail {message} {
  lappend ::failures "$::item: $message"
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

# OUTLINE AND UTILIZATION
# The core was sized at 52% of the synthesized cells and macros, 1.5 wide to 1 high.
set item outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
expect {abs($aspect - 1.5) < 0.02} [format "core is %.2f wide to 1 high, not 1.5" $aspect]

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && [$master getType] ne "CORE_SPACER"
             && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, macros %.0f um2, placed cells %.0f um2, utilization %.1f%%" \
  $core_width $core_height $macro_area $cell_area $utilization]
set item placed_utilization
expect {$utilization < 65} [format "placed utilization is %.1f%%, over 65%%" $utilization]
set outline [open $::env(REPORTS_DIR)/floorplan_outline.txt]
set start [dict get [read $outline] utilization_pct]
close $outline
set item starting_utilization
expect {abs($start - 52) < 1} [format "starting utilization is %.1f%%, not 52%%" $start]

# PINS
# Lanes west, lane 0 at the north, each lane's pins centred on its clock; AXI4-Stream east;
# AXI4-Lite and scan south; clocks and the core reset north, near the middle.
set item pins
proc pin_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
    return {0 0}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc side {name} {
  lassign [pin_centre $name] x y
  set edges [list [expr {$x - [um [$::die xMin]]}] west [expr {[um [$::die xMax]] - $x}] east \
    [expr {$y - [um [$::die yMin]]}] south [expr {[um [$::die yMax]] - $y}] north]
  set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
  return $nearest
}

set die_middle [expr {[um [expr {[$die xMin] + [$die xMax]}]] / 2}]
set lane_height [expr {$core_height / 4}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -matchvar match -- $name {
    {^rx_(clk|ctl|rst_n|data)([0-3])} {
      set lane [lindex $match 2]
      expect {[side $name] eq "west"} "$name is on the [side $name] edge, not west"
      set y [lindex [pin_centre $name] 1]
      set top [expr {[um [$core yMax]] - $lane * $lane_height}]
      expect {$y <= $top && $y >= $top - $lane_height} "$name lies outside the quarter of lane $lane"
    }
    {^m_axis_} {
      expect {[side $name] eq "east"} "$name is on the [side $name] edge, not east"
    }
    {^(s_axil_|scan_)} {
      expect {[side $name] eq "south"} "$name is on the [side $name] edge, not south"
    }
    {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n)$} {
      expect {[side $name] eq "north"} "$name is on the [side $name] edge, not north"
      set x [lindex [pin_centre $name] 0]
      expect {abs($x - $die_middle) < 0.1 * $core_width} "$name is far from the middle of the north edge"
    }
    default {
      fail "port $name has no planned edge"
    }
  }
}

set lane_pitch 1.08
foreach lane {0 1 2 3} {
  set clock_y [lindex [pin_centre rx_clk$lane] 1]
  set sum 0.0
  set count 0
  foreach name [concat [list rx_ctl$lane rx_rst_n$lane] [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {string cat rx_data$lane {[} $bit {]}}]] {
    set sum [expr {$sum + [lindex [pin_centre $name] 1]}]
    incr count
  }
  expect {abs($sum / $count - $clock_y) < $lane_pitch} "lane $lane pins are not centred on rx_clk$lane"
}

# MACROS AND KEEP-OUTS
# Every memory pin lies on the macro's left edge in R0. Banks stand in two rows of four, each
# pin edge facing another across a channel; FIFOs face west towards their capture flops.
set item macros
proc pins_face {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set banks {}
set fifos {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend banks $inst }
    fakeregfile_32x46 { lappend fifos $inst }
  }
}
expect {[llength $banks] == 8} "[llength $banks] banks, not 8"
expect {[llength $fifos] == 4} "[llength $fifos] lane FIFOs, not 4"

set rows {}
foreach bank $banks {
  expect {[$bank getOrient] in {R0 MX MY R180}} "bank [$bank getName] is turned to [$bank getOrient]"
  dict lappend rows [[$bank getBBox] yMin] $bank
  set box [$bank getBBox]
  set partner ""
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [pins_face $other] eq [pins_face $bank]} {
      continue
    }
    if {[pins_face $bank] eq "east" && [$other_box xMin] > [$box xMax]} {
      set partner $other
    }
    if {[pins_face $bank] eq "west" && [$other_box xMax] < [$box xMin]} {
      set partner $other
    }
  }
  expect {$partner ne ""} "bank [$bank getName] has no bank facing its pin edge"
}
expect {[dict size $rows] == 2} "banks stand in [dict size $rows] rows, not 2"
dict for {y row} $rows {
  expect {[llength $row] == 4} "a bank row holds [llength $row] banks, not 4"
}

set fifo_left {}
foreach fifo $fifos {
  regexp {([0-9]+)} [$fifo getName] -> lane
  dict set fifo_left $lane [[$fifo getBBox] xMin]
  expect {[pins_face $fifo] eq "west"} "FIFO of lane $lane faces [pins_face $fifo], away from its capture flops"
  set box [$fifo getBBox]
  set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set top [expr {[um [$core yMax]] - $lane * $lane_height}]
  expect {$middle < $top && $middle > $top - $lane_height} "FIFO of lane $lane lies outside its lane group"
}

# Capture flops sit between the lane pins and the FIFO's pin edge.
foreach inst [$block getInsts] {
  if {![regexp {^lanes\\\[([0-9]+)\\\]\.u_receiver/u_capture/(rise|fall)_} [$inst getName] -> lane]} {
    continue
  }
  set box [$inst getBBox]
  expect {[$box xMax] <= [dict get $fifo_left $lane]} "capture flop [$inst getName] is not between the pins and the FIFO"
}

# No row reaches into a macro's halo, and no cell sits on a macro.
set item keep_outs
set halo [expr {round(1.08 * $dbu)}]
foreach macro [concat $banks $fifos] {
  set box [$macro getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {min([$row_box xMax], [$box xMax] + $halo) > max([$row_box xMin], [$box xMin] - $halo) &&
        min([$row_box yMax], [$box yMax] + $halo) > max([$row_box yMin], [$box yMin] - $halo)} {
      fail "row [$row getName] reaches into the keep-out of [$macro getName]"
      break
    }
  }
}

# Global placement leaves repair buffers over the macros, which legalization moves off, so the
# cells are held to the macros only once every cell stands on a row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set over {}
set off_row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {($y - [$core yMin]) % $row_height} {
    incr off_row
  }
  foreach macro [concat $banks $fifos] {
    set box [$macro getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      lappend over "[$inst getName] on [$macro getName]"
    }
  }
}
if {$off_row} {
  puts "$off_row cells are not legalized yet, and [llength $over] of them lie over macros"
} else {
  foreach cell $over {
    fail "cell $cell"
  }
}

# SCAN CHAINS
# Twelve chains from scan_in to scan_out, one clock each: lanes 0 to 3 with their falling-edge
# flops first, cfg_clk, and seven of core_clk within 10% of each other. Every flop but those of
# the reset synchronizers is in a chain, and no chain ends on a synchronizer's first stage.
set item scan_chains
set domains {}
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 cfg_clk core_clk} {
  foreach cell [all_registers -cells -edge_triggered -clock $clock] {
    dict set domains [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set falling {}
foreach cell [all_registers -cells -edge_triggered -fall_clock [get_clocks rx_clk*]] {
  dict set falling [[sta::sta_to_db_inst $cell] getName] 1
}

# The flops and ports reached from a net through buffers, inverters and the scan_out gates.
proc reached {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {$pin eq "A" && ([regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match scan_* [$inst getName]])} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set chained {}
set core_lengths {}
for {set chain 0} {$chain < 12} {incr chain} {
  set next [reached [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  set ends 0
  while {[llength $flops] < 100000} {
    set stages [lsearch -all -inline -glob $next *dbInst]
    if {[llength $stages] == 1} {
      set flop [lindex $stages 0]
      lappend flops $flop
      set next [reached [[$flop findITerm QN] getNet]]
      continue
    }
    set ends [expr {[lsearch -exact $next "scan_out\[$chain\]"] >= 0}]
    break
  }
  expect {$ends} "chain $chain does not reach scan_out\[$chain\]"
  if {![llength $flops]} {
    fail "chain $chain holds no flop"
    continue
  }

  set clocks {}
  set order {}
  foreach flop $flops {
    set name [$flop getName]
    dict set chained $name $chain
    dict set clocks [expr {[dict exists $domains $name] ? [dict get $domains $name] : "none"}] 1
    lappend order [dict exists $falling $name]
  }
  set expected [expr {$chain < 4 ? "rx_clk$chain" : $chain == 4 ? "cfg_clk" : "core_clk"}]
  expect {[dict keys $clocks] eq [list $expected]} "chain $chain holds flops of [dict keys $clocks], not only $expected"
  if {$chain < 4} {
    expect {[lsort -decreasing -integer $order] eq $order} "chain $chain has a rising-edge flop before a falling-edge one"
  } elseif {$chain > 4} {
    lappend core_lengths [llength $flops]
  }
  expect {![string match *first_q* [[lindex $flops end] getName]]} "chain $chain ends on a synchronizer's first stage"
  puts "chain $chain: [llength $flops] flops on $expected"
}
expect {[tcl::mathfunc::max {*}$core_lengths] <= 1.1 * [tcl::mathfunc::min {*}$core_lengths]} "core_clk chains are unequal: $core_lengths"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set synchronizer [regexp {(^|/|\.)u_(core_|cfg_)?reset/} $name]
  if {[string match DFF* $master] && !$synchronizer} {
    fail "flop $name is no scan flop"
  }
  if {[string match SDF* $master] && ![dict exists $chained $name]} {
    fail "scan flop $name is in no chain"
  }
}

# ROUTING LAYERS
# Signals on M2 to M7, M8 and M9 for the supply mesh alone.
set item routing_layers
expect {$::env(MAX_ROUTING_LAYER) eq "M7"} "the flow routes signals up to $::env(MAX_ROUTING_LAYER), not M7"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND}} {
        expect {$layer ni {M8 M9}} "signal pin [$bterm getName] is on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    expect {[dict exists $layers M8] && [dict exists $layers M9]} "[$net getName] has no mesh on M8 and M9"
  } else {
    expect {![dict exists $layers M8] && ![dict exists $layers M9]} "signal net [$net getName] has wires on M8 or M9"
  }
  if {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set high {}
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
          set high [[$shape getTechLayer] getName]
        }
      }
    }
    if {$high ne ""} {
      fail "net [$net getName] is routed on $high"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
