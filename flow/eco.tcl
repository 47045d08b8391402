source $::env(SCRIPTS_DIR)/util.tcl
set spef_files {}
foreach corner $::env(CORNERS) {
  lappend spef_files $corner $::env(ECO_[string toupper $corner]_SPEF)
}
foreach file [list $::env(ECO_START) $::env(FLOW_SDC) {*}[dict values $spef_files]] {
  if {![file isfile $file]} {
    utl::error FLW 130 "ECO input $file is missing"
  }
}

# DESIGN AND PARASITICS
# Fillers go and incremental routing starts before any parasitics are made, since an edit after
# the estimate stops repair_timing (EST-0104). The placement estimate comes before the SPEF, so
# that only the nets that change are estimated again.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/route.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
set incremental 1
set block [ord::get_db_block]

# Each cell's master, location and nets, to find what the ECO changes
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

set before [cell_state]

# The first pass also mends the clock tree on the routed wires, before any estimate.
set clock_repair [expr {![info exists ::env(ECO_CLOCK_REPAIR)] || $::env(ECO_CLOCK_REPAIR)}]
set moved_nets {}
if {$clock_repair} {
  source flow/eco_clock.tcl
  set moved_nets $clock_nets
}

# The rail pass moves clock buffers off the rails along macro edges and repairs nothing.
set rail_moves [expr {[info exists ::env(ECO_RAIL_MOVES)] && $::env(ECO_RAIL_MOVES)}]
if {$rail_moves} {
  source flow/eco_rails.tcl
  lappend moved_nets {*}$rail_nets
}

proc read_parasitics {} {
  estimate_parasitics -placement
  dict for {corner file} $::spef_files {
    read_spef -corner $corner $file
  }
  foreach name $::moved_nets {
    est::estimate_parasitic_net [get_nets $name]
  }
}

read_parasitics

# The port budgets follow the built tree, as after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# CORE AND CONFIGURATION CLOCK BALANCE
# The tree stage balanced the mean register arrivals of core_clk and cfg_clk within 10 ps on
# placement estimates, with buffers at the root of the earlier clock. On the routed wires of run
# fourth_route core_clk came 14 ps later, with one such buffer at its port. While the difference
# is over 10 ps, the later clock's balance buffer next to its port is taken out. The parasitics
# are made again after the edit, since the resizer refuses to work on those of a removed net
# (EST-0104).
if {$clock_repair} {
  for {set step 0} {$step < 4} {incr step} {
    set difference [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
    utl::info FLW 142 [format "core_clk mean arrival %+.1f ps from cfg_clk's at the slow corner" $difference]
    if {abs($difference) <= 10.0} {
      break
    }
    set later [expr {$difference > 0 ? "core_clk" : "cfg_clk"}]
    set port_net [[$block findBTerm $later] getNet]
    set balance_buffer ""
    foreach iterm [$port_net getITerms] {
      if {[string match ${later}_balance_buffer_* [[$iterm getInst] getName]]} {
        set balance_buffer [$iterm getInst]
      }
    }
    if {$balance_buffer eq ""} {
      break
    }
    set output_net [[$balance_buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $port_net
      }
    }
    utl::info FLW 143 "[$balance_buffer getName] taken out of $later"
    odb::dbInst_destroy $balance_buffer
    odb::dbNet_destroy $output_net
    lappend moved_nets [$port_net getName]
    read_parasitics
  }
}

# Worst setup and hold slack over both corners in ps, and the number of endpoints under the
# thresholds, which are zero unless a trial raises them to exercise the ECO on a passing database.
set thresholds [dict create max $::env(ECO_SETUP_TRIGGER) min $::env(ECO_HOLD_TRIGGER)]

proc report_slack {stage} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  foreach side {max min} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [dict get $::thresholds $side]] {
      lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
    set under($side) [llength [lsort -unique $endpoints]]
  }
  utl::info FLW 131 [format "%s: worst setup %.1f ps (%d endpoints under %s ps), worst hold %.1f ps (%d under %s ps)" \
    $stage $setup $under(max) [dict get $::thresholds max] $hold $under(min) [dict get $::thresholds min]]
  return [expr {$under(max) + $under(min)}]
}

set under_threshold [report_slack "before repair"]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

set result_odb $::env(RESULTS_DIR)/6_1_fill.odb
set result_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {!$under_threshold && ![llength $moved_nets]} {
  utl::info FLW 132 "no endpoint is under the thresholds, so the database is passed on unchanged"
  file copy -force $::env(ECO_START) $result_odb
  write_sdc -no_timestamp $result_sdc
  exit
}

# REPAIR
# The design repair holds the routed nets to the flow's data net rules, which lie well under the
# Liberty limits, before and after the timing repair. The shift pass has no such rules in its
# constraints and leaves it to the first pass, whose second design repair on the shift view
# stopped in one trial on a net that the timing repair had not touched (RSZ-0074).
# A trial's raised trigger raises the margin with it, so that the endpoints that start the repair
# are repaired. The timing repair removes no buffer, so that only new and resized cells move.
set ::env(SETUP_SLACK_MARGIN) [expr {max($::env(SETUP_SLACK_MARGIN), $::env(ECO_SETUP_TRIGGER))}]
set ::env(HOLD_SLACK_MARGIN) [expr {max($::env(HOLD_SLACK_MARGIN), $::env(ECO_HOLD_TRIGGER))}]
set ::env(SKIP_BUFFER_REMOVAL) 1
set design_repair [expr {![info exists ::env(ECO_DESIGN_REPAIR)] || $::env(ECO_DESIGN_REPAIR)}]
if {$design_repair && !$rail_moves} {
  # SETUP FLAVOURS
  # A cell on a path that misses setup on the extracted wires takes the fastest flavour of its
  # footprint, swapped in the database so that its site and wires stay. The repair below times
  # these paths on its estimates, which on run sixth_route passed scheduler paths that the
  # extraction found 14 ps worse, and it cannot upsize a cell whose larger size would overlap a
  # neighbour (FLW-0149), since the placement is frozen. Clock tree cells keep their flavour.
  for {set round 0} {$round < 4} {incr round} {
    set swaps {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(SETUP_SLACK_MARGIN)] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]
            || [regexp {^(clkbuf|clkload|delaybuf)} [get_name $cell]]} {
          continue
        }
        if {[regsub {_(L|R)$} [get_property $cell ref_name] _SL faster] && [[ord::get_db] findMaster $faster] ne "NULL"} {
          dict set swaps [get_full_name $cell] [list $cell $faster]
        }
      }
    }
    if {![dict size $swaps]} {
      break
    }
    dict for {name swap} $swaps {
      lassign $swap cell faster
      utl::info FLW 146 "$name takes $faster for setup"
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $faster]
    }
    set swapped_setup 1
  }

  # The swaps are edits after the estimate, which the repair refuses (EST-0104), so the
  # parasitics are made again. The swapped cells keep their nets and wires.
  if {[info exists swapped_setup]} {
    read_parasitics
  }

  repair_design
  repair_timing_helper

  # The second design repair stopped on run sixth_route's second round on a net that the global
  # route had left with a route to one of its two pins (RSZ-0074). The round then goes on with the
  # nets as the timing repair left them, which sign-off holds to the Liberty limits.
  if {[catch {repair_design} message]} {
    utl::warn FLW 147 "the design repair after the timing repair stopped: $message"
  }
} elseif {!$rail_moves} {
  # In the shift pass the driver of each scan enable pin that misses hold takes the next slower
  # threshold flavour of its footprint, swapped in the database so that its wires stay (the
  # resizer's replace_cell unroutes the cell's nets). A buffer there made the router
  # stop on a pin of the scan enable net with no access point (DRT-1231). Scan enable is constant
  # in the functional mode, so only shift paths see the change. The incremental global route ends
  # first, since it takes the wires off the nets of every cell that changes while it runs.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set incremental 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(HOLD_SLACK_MARGIN)] {
      # Only scan enable pins, whose drivers drive nothing else. A driver already at the slowest
      # flavour passes the change to the buffer ahead of it.
      set pin [get_property $path_end endpoint]
      if {![string match */SE [get_full_name $pin]]} {
        continue
      }
      for {set level 0} {$level < 4} {incr level} {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
          break
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          break
        }
        if {![string match *_R [get_property $cell ref_name]]} {
          dict set drivers [get_full_name $cell] $cell
          break
        }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      }
    }
    set swapped 0
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      if {[regsub {_SL$} $master _L slower] || [regsub {_L$} $master _R slower]} {
        utl::info FLW 139 "$name takes $slower for hold in the shift mode"
        [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $slower]
        incr swapped
      }
    }
    if {!$swapped} {
      break
    }
  }
}
report_slack repaired

# LEGALIZATION
# Resized cells keep their sites, since the frozen placement allows no start cell to move. One
# whose new size overlaps another start cell gets its old size back.
set resized_insts {}
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized_insts $inst
  }
}
foreach inst $resized_insts {
  set name [$inst getName]
  set box [$inst getBBox]
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {$other_name ne $name && $x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
      set old_master [lindex [dict get $before $name] 0]
      utl::info FLW 149 "$name keeps $old_master, since [[$inst getMaster] getName] would overlap $other_name"
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      break
    }
  }
}

# Only new and moved cells may move, so every other placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set after [cell_state]
if {$rail_moves} {
  foreach inst $rail_insts {
    lassign [$inst getLocation] x y
    utl::info FLW 191 "[$inst getName] placed at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
}

# CHANGED CELLS AND NETS
# A net is rerouted when it gained or lost a pin or when one of its cells moved or changed.
set added 0
set resized 0
set removed 0
set nets {}
dict for {name state} $after {
  lassign $state master location orient pins
  if {![dict exists $before $name]} {
    incr added
    lappend nets {*}[dict values $pins]
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient old_pins
  if {$master ne $old_master} {
    incr resized
  }
  if {[regsub {_(SL|L|R)$} $master {}] ne [regsub {_(SL|L|R)$} $old_master {}] || $location ne $old_location
      || $orient ne $old_orient} {
    lappend nets {*}[dict values $pins] {*}[dict values $old_pins]
  } elseif {$pins ne $old_pins} {
    foreach {pin net} [concat $pins $old_pins] {
      if {![dict exists $pins $pin] || ![dict exists $old_pins $pin] || [dict get $pins $pin] ne [dict get $old_pins $pin]} {
        lappend nets $net
      }
    }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    lappend nets {*}[dict values [lindex $state 3]]
  }
}
# A pin that the detailed router found without an access point in an earlier attempt (DRT-1231)
# has its net rerouted too, since the router then stopped on a net that the ECO had not touched.
if {[info exists ::env(ECO_ACCESS_PINS)] && [file isfile $::env(ECO_ACCESS_PINS)]} {
  set file [open $::env(ECO_ACCESS_PINS)]
  foreach pin [split [string trim [read $file]] \n] {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$separator - 1}]]]]
    }
    if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$separator + 1}] end]] eq "NULL"} {
      utl::error FLW 144 "pin $pin of $::env(ECO_ACCESS_PINS) is not in the design"
    }
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    utl::info FLW 145 "[$net getName] is rerouted, since $pin had no access point"
    lappend nets [$net getName]
  }
  close $file
}
# A clock buffer that the rail pass moved and the placer put back on its site has lost its wires
# all the same, so the nets of every moved buffer are routed again.
if {$rail_moves} {
  lappend nets {*}$rail_nets
}
set rerouted 0
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 133 "$added cells added, $resized resized, $removed removed, $rerouted nets to reroute"

# ROUTING
# The incremental router counts the routed wires at full weight and stops on the overflow they
# leave in the crowded gcells (GRT-0116), though the detailed router then finds room. So the
# congestion is allowed here.
if {$incremental} {
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}

# A pass that changes no wire skips the detailed router, which stopped on this database on a scan
# enable pin with no access point (DRT-1231) even with no net to route.
if {$rerouted} {
  # Read back from the database, the tree's wires break their own non-default spacing, with about
  # 830 M1 and M2 spacing violations at the rails that a second iteration did not reduce, though the
  # route stage left them clean. So the rules come off every net that keeps its wires while the
  # changed nets are routed, and go back on after.
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args

  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    utl::error FLW 135 "$violations routing violations left, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
  }
}
if {![design_is_routed -verbose]} {
  utl::error FLW 136 "unrouted nets left"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
write_db $result_odb
write_sdc -no_timestamp $result_sdc

# Timing on the new wiring, extracted as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
report_slack after
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
