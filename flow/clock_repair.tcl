source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# LANE CAPTURE CLOCKS
# One buffer a lane, driven straight from the clock pin and placed beside the middle of the
# capture column.
set capture_buffer [$db findMaster BUFx8_ASAP7_75t_L]
foreach lane {0 1 2 3} {
  set clock_pin [$block findBTerm rx_clk$lane]
  set box [[lindex [$clock_pin getBPins] 0] getBBox]
  set flops [dict get $::capture_clock_pins $lane]
  set right 0
  foreach iterm $flops {
    set right [expr {max($right, [[[$iterm getInst] getBBox] xMax])}]
  }

  set buffer [odb::dbInst_create $block $capture_buffer "lane${lane}_capture_clock_buffer"]
  set net [odb::dbNet_create $block "lane${lane}_capture_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock_pin getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $flops {
    $iterm connect $net
  }
  $buffer setLocation [expr {$right + round(0.5 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# MACRO CLOCK PINS
# Each pin joins the net of its own clock tree, or the tree's root, whose arrival at SS lies
# nearest to 50 ps before the mean arrival at that clock's registers, so that the memory's
# 50 ps hold needs few buffers on its inputs. A clock gate in front of the pin counts 35 ps.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set macro_lead 50.0
set gate_delay 35.0

proc clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![clock_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

# {clock picoseconds} at the net's driver, midway between early and late, at SS
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    # The root net: each clock port carries the clock of its own name.
    return [list [[lindex [$net getBTerms] 0] getName] 0.0]
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set clock [lindex [dict keys $found] 0]
  return [list $clock [expr {[dict get $found $clock slow] * 1e12}]]
}

foreach {iterm net} $::macro_clock_pins {
  set inst [$iterm getInst]
  set lead [expr {[[$inst getMaster] isBlock] ? $macro_lead : $macro_lead + $gate_delay}]
  lassign [$inst getLocation] x y
  lassign [net_arrival $net] clock root_arrival
  set target [expr {[mean_clock_arrival $clock slow] - $lead}]
  set chosen $net
  set best ""
  foreach candidate [tree_nets $net] {
    if {![info exists ::net_arrivals($candidate)]} {
      set ::net_arrivals($candidate) [lindex [net_arrival $candidate] 1]
    }
    set arrival $::net_arrivals($candidate)
    set driver [$candidate getFirstOutput]
    lassign [expr {$driver eq "NULL" ? [list $x $y] : [[$driver getInst] getLocation]}] cx cy
    # 1 ps of arrival weighs as much as 2 um of wire
    set cost [expr {abs($arrival - $target) + (abs($cx - $x) + abs($cy - $y)) / (2.0 * [[ord::get_db_block] getDefUnits])}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set chosen $candidate
      set chosen_arrival $arrival
    }
  }
  $iterm connect $chosen
  utl::info FLW 111 [format "%s/%s on %s, %.0f ps for a target of %.0f ps" [$inst getName] \
    [[$iterm getMTerm] getName] [$chosen getName] $chosen_arrival $target]
}
estimate_parasitics -placement

# CLOCK GATE ARRIVALS
# The tree builder balances gated branches coarsely: the lane FIFOs' read gates at the west
# edge clocked their registers 75 ps after the mean. A core_clk or cfg_clk gate whose registers'
# mean lies more than 15 ps from their clock's mean is moved to the tree net that makes up the
# difference. The new wire changes the arrival too, so this is done again, three times at most.
set gate_window 15.0
for {set round 0} {$round < 3} {incr round} {
  set latencies {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]"
      dict set latencies $name [expr {[dict get $corners slow] * 1e12}]
    }
  }
  array unset ::net_arrivals
  set means [dict create core_clk [mean_clock_arrival core_clk slow] cfg_clk [mean_clock_arrival cfg_clk slow]]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set input_net [$clock_iterm getNet]
    set output_net [[$gate findITerm GCLK] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
      continue
    }
    set times {}
    foreach net [tree_nets $output_net] {
      foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && [dict exists $latencies $name]} {
          lappend times [dict get $latencies $name]
        }
      }
    }
    if {![llength $times]} {
      continue
    }
    lassign [net_arrival $input_net] clock input_arrival
    if {$clock ni {core_clk cfg_clk}} {
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $clock]}]
    if {abs($offset) <= $gate_window} {
      continue
    }
    set target [expr {$input_arrival - $offset}]
    lassign [$gate getLocation] x y
    set chosen $input_net
    set chosen_arrival $input_arrival
    set best [expr {abs($offset)}]
    foreach candidate [tree_nets [[$block findBTerm $clock] getNet]] {
      if {![info exists ::net_arrivals($candidate)]} {
        set ::net_arrivals($candidate) [lindex [net_arrival $candidate] 1]
      }
      set arrival $::net_arrivals($candidate)
      set driver [$candidate getFirstOutput]
      lassign [expr {$driver eq "NULL" ? [list $x $y] : [[$driver getInst] getLocation]}] cx cy
      set cost [expr {abs($arrival - $target) + (abs($cx - $x) + abs($cy - $y)) / (2.0 * $dbu)}]
      if {$cost < $best} {
        set best $cost
        set chosen $candidate
        set chosen_arrival $arrival
      }
    }
    if {$chosen ne $input_net} {
      $clock_iterm connect $chosen
      incr moved
    }
    utl::info FLW 113 [format "round %d, %s: registers %+.0f ps from the %s mean, clock from %s at %.0f ps for a target of %.0f ps" \
      $round [$gate getName] $offset $clock [$chosen getName] $chosen_arrival $target]
  }
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}

# CORE AND CONFIGURATION CLOCK BALANCE
# cfg_clk is timed against core_clk, so the smaller tree gets buffers at its root until the
# mean register arrivals of the two agree within 10 ps at the slow corner.
set root_buffer BUFx4_ASAP7_75t_L
for {set step 0} {$step < 16} {incr step} {
  set core_mean [mean_clock_arrival core_clk slow]
  set cfg_mean [mean_clock_arrival cfg_clk slow]
  set difference [expr {$core_mean - $cfg_mean}]
  utl::info FLW 112 [format "core_clk mean %.1f ps, cfg_clk mean %.1f ps" $core_mean $cfg_mean]
  if {abs($difference) < 10.0} {
    break
  }
  set earlier [expr {$difference > 0 ? "cfg_clk" : "core_clk"}]
  set port [$block findBTerm $earlier]
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_net [$port getNet]
  insert_buffer -net [$port_net getName] -buffer_cell $root_buffer \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 4.0}]] \
    -buffer_name "${earlier}_balance_buffer_$step"
  estimate_parasitics -placement
}

# LEAF BUFFERS
# A leaf buffer can be left far from its registers: bank 6's read clock leaf sat 31 um away and
# broke the 60 ps clock slew limit at its flops. A leaf buffer more than 20 um from the centre of
# its loads is moved there, and the repair's legalization finds its site.
set leaf_reach [expr {20.0 * $dbu}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match lane*_capture_clock [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads] || [lsearch -exact [lmap iterm $loads {clock_buffer [$iterm getInst]}] 1] >= 0} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {round($x / [llength $loads])}]
  set y [expr {round($y / [llength $loads])}]
  set buffer [$driver getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) > $leaf_reach} {
    utl::info FLW 114 [format "%s moved %.1f um to the centre of its %d loads" [$buffer getName] \
      [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}] [llength $loads]]
    $buffer setLocation $x $y
  }
}
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The port delays follow the mean clock arrival at the registers, so the constraints are read
# again now that the tree exists.
read_sdc $::env(FLOW_SDC)
report_clock_latency -clock {core_clk cfg_clk}

# THRESHOLD VOLTAGES
# The tree's SLVT buffers count against the SLVT limit, so cells with slack give way first, and
# the repair adds no SLVT.
source flow/vt.tcl
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
limit_slvt 0.24
estimate_parasitics -placement

# REPAIR
repair_timing_helper
repair_design_helper
detailed_placement
check_placement -verbose
global_connect
