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

# LEAF CLOCK BUFFERS
# A leaf buffer far from its registers breaks the clock slew limit at them, as bank 6's read
# clock leaf did 31 um away. One more than 20 um from the centre of its loads is moved there,
# and legalization finds its site. Its nets are estimated again after the SPEF is read. The lane
# capture buffers stay beside their capture columns.
set leaf_reach [expr {20.0 * [$block getDefUnits]}]
set moved_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match lane*_capture_clock [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {![llength $loads] || [llength [lsearch -all -regexp [lmap load $loads {[$load getMaster] getName}] {^(BUF|INV)}]]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {round($x / [llength $loads])}]
  set y [expr {round($y / [llength $loads])}]
  set buffer [$driver getInst]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) > $leaf_reach} {
    utl::info FLW 137 [format "%s moved %.1f um to the centre of its %d loads" [$buffer getName] \
      [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / [$block getDefUnits]}] [llength $loads]]
    $buffer setLocation $x $y
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend moved_nets [[$iterm getNet] getName]
      }
    }
  }
}

estimate_parasitics -placement
dict for {corner file} $spef_files {
  read_spef -corner $corner $file
}
foreach name $moved_nets {
  est::estimate_parasitic_net [get_nets $name]
}

# The port budgets follow the built tree, as after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
# Liberty limits, before and after the timing repair.
repair_design
repair_timing_helper
repair_design
report_slack repaired

# LEGALIZATION
# Only new, resized and moved cells may move, so every other placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
  if {$master ne $old_master || $location ne $old_location || $orient ne $old_orient} {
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
# congestion is allowed here, and the stage fails below on any violation that routing leaves.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Wires of the named nets, or of every net on the named cells, are destroyed
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed {}
  foreach name $names {
    set nets {}
    foreach candidate [list $name [string map {\\ {}} $name]] {
      set net [$block findNet $candidate]
      set inst [$block findInst $candidate]
      if {$net ne "NULL"} {
        lappend nets $net
      } elseif {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    foreach net $nets {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      lappend destroyed [$net getName]
    }
  }
  return [lsort -unique $destroyed]
}

# The router keeps routed nets unchanged in its first iterations, and every iteration walks the
# whole die, so a new cell whose pins lie under an old wire leaves a violation that further
# iterations do not mend. Each pass therefore runs one iteration, and the nets named in the
# violations left, old ones too, are then routed again from their guides, four passes at most.
set route_passes 4
set pass_iterations 1
for {set pass 1} {$pass <= $route_passes} {incr pass} {
  utl::teeStringBegin
  set status [catch {detailed_route {*}$route_args -droute_end_iter $pass_iterations} message]
  set output [utl::teeStringEnd]

  # The router can stop on a pin that lost its access point next to a new cell, on a net
  # that was not changed (DRT-1231). That net's wires are destroyed too and the pass is run
  # again.
  if {$status} {
    if {$message ne "DRT-1231"} {
      error $message
    }
    set names {}
    foreach line [lsearch -all -inline [split $output \n] {*DRT-1231*}] {
      foreach word [split $line] {
        set word [string trim $word {().,}]
        set slash [string last / $word]
        lappend names $word
        if {$slash > 0} {
          set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
          if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
              lappend names [[$iterm getNet] getName]
            }
          }
        }
      }
    }
    set retry [destroy_wires $names]
    if {![llength $retry]} {
      utl::error FLW 138 "no net found in the DRT-1231 messages"
    }
    utl::warn FLW 134 "routing again after destroying the wires of [join $retry {, }]"
    detailed_route {*}$route_args -droute_end_iter $pass_iterations
  }

  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 139 "routing pass $pass: $violations violations"
  if {!$violations || $pass == $route_passes} {
    break
  }
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set names {}
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^(net|inst):(.+)$} $source -> kind name]} {
          lappend names $name
        }
      }
    }
  }
  close $report
  set ripped [destroy_wires [lsort -unique $names]]
  if {![llength $ripped]} {
    utl::error FLW 140 "no routed net found in $::env(REPORTS_DIR)/eco_route_drc.rpt"
  }
  utl::info FLW 141 "[llength $ripped] nets in the violations routed again from their guides"
}
if {$violations} {
  utl::error FLW 135 "$violations routing violations left, see $::env(REPORTS_DIR)/eco_route_drc.rpt"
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
