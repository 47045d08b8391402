set start_time [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
foreach name {POWER_ODB POWER_SPEF POWER_OUT_ODB} {
  if {[setting $name ""] eq ""} {
    utl::error FLW 170 "$name is not set"
  }
}
foreach file [list $::env(POWER_ODB) $::env(POWER_SPEF)] {
  if {![file isfile $file]} {
    utl::error FLW 171 "input $file is missing"
  }
}
set_thread_count [setting NUM_CORES 3]

# FLOW SETTINGS
# Under the flow the settings are in the environment. Run alone, make evaluates the design and
# platform settings for them.
proc flow_variable {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
  set makefile "PLATFORM_DIR := $platform_dir\ninclude flow/config.mk\ninclude \$(PLATFORM_DIR)/config.mk\nprint:\n\t@echo \$($name)\n"
  return [exec -ignorestderr make --no-print-directory -s -C $::root -f - print << $makefile]
}

# Corners
set corners [flow_variable CORNERS]
foreach corner {slow fast} {
  if {$corner ni $corners} {
    utl::error FLW 172 "the flow's corners ($corners) do not include $corner"
  }
}

# DESIGN AND PARASITICS
source [flow_variable PLATFORM_TCL]
define_corners {*}$corners
foreach corner $corners {
  foreach library [flow_variable [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(POWER_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(POWER_SPEF)
}
set block [ord::get_db_block]

# CONSTRAINTS
# The flow's constraints read the data net rules from the environment. Their port budgets follow
# the built tree.
foreach name {DATA_MAX_TRANSITION DATA_MAX_FANOUT} {
  set ::env($name) [flow_variable $name]
}
set ::clock_tree_built 1
read_sdc [flow_variable FLOW_SDC]
set_propagated_clock [all_clocks]

# TIMING AND CELLS
# {corner {max setup min hold}} in ps
proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set slack [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      if {abs($slack) > 1e6} {
        utl::error FLW 173 "the $corner corner has no constrained [expr {$side eq "max" ? "setup" : "hold"}] path"
      }
      dict set slacks $corner $side $slack
    }
  }
  return $slacks
}

proc report_slacks {stage slacks} {
  dict for {corner sides} $slacks {
    utl::info FLW 174 [format "%s, %s corner: worst setup %.2f ps, worst hold %.2f ps" $stage $corner \
      [dict get $sides max] [dict get $sides min]]
  }
}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# Cells with a Liberty model, by flavour
proc report_flavours {stage} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[flavour $name] ne "" && [llength [get_lib_cells -quiet */$name]]} {
      dict incr counts [flavour $name]
    }
  }
  utl::info FLW 175 "$stage: [dict get $counts SL] SLVT, [dict get $counts L] LVT and [dict get $counts R] RVT cells"
}

proc unannotated_drivers {} {
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    utl::error FLW 176 "report_parasitic_annotation gave no count of unannotated drivers"
  }
  return $count
}

# Starting point
set before [worst_slacks]
report_slacks before $before
report_flavours before
set start_unannotated [unannotated_drivers]
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters $inst [[$inst getMaster] getName]
}

# SLACK FLOORS
# No endpoint may end under the margin, or under its own slack before the swaps where that was
# lower. The hold margin is the flow's.
set margins [dict create max 10.0 min [flow_variable HOLD_SLACK_MARGIN]]

# Endpoints and their worst path ends under the side's margin at one corner. A path end is only
# valid until the next search, so the callers use the list before any other timing query.
proc path_ends_under_margins {corner side} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [dict get $::margins $side]] {
    lappend found [get_full_name [get_property $path_end endpoint]] $path_end
  }
  return $found
}

# Endpoint slacks at the start
set start_slacks {}
foreach corner $corners {
  foreach side {max min} {
    foreach {endpoint path_end} [path_ends_under_margins $corner $side] {
      set slack [get_property $path_end slack]
      set key [list $corner $side $endpoint]
      if {![dict exists $start_slacks $key] || $slack < [dict get $start_slacks $key]} {
        dict set start_slacks $key $slack
      }
    }
  }
}

# DESIGN RULES
# Pins over their slew or capacitance limits, counted against the timer
proc rule_violations {} {
  set violations {}
  foreach check {max_slew max_capacitance} {
    # The report runs in the redirect's own scope, so its arguments are substituted here.
    sta::with_output_to_variable text [list report_check_types -$check -violators -no_line_splits]
    set count 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
        dict set violations [list $check $pin] $slack
        incr count
      }
    }
    if {$count != [sta::${check}_violation_count]} {
      utl::error FLW 177 "$count $check violations read from the report, [sta::${check}_violation_count] counted by the timer"
    }
  }
  return $violations
}

set start_rules [rule_violations]

# SWAPS
# Logic cells and data buffers with slack to spare
proc candidates {from threshold} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[flavour $name] ne $from || [$master isBlock] || [$inst isDoNotTouch]
        || [regexp {^(DFF|SDF|ASYNC|DLL|DHL|ICG|TIE|FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }

    # A cell that loads a clock net stays too, since its input capacitance is part of the tree.
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set slack 1e30
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {!$clock && $slack >= $threshold} {
      lappend found $inst
    }
  }
  return $found
}

# The given cells, and with a reach above zero also every cell that shares a data net with them,
# that many nets away. A swapped neighbour can still change a path: its input capacitance loads
# the path's drivers, and the timer gives a cell's output the slew of the worst of all its inputs.
proc neighbours {cells reach} {
  set found {}
  foreach cell $cells {
    dict set found [get_full_name $cell] $cell
  }
  if {![dict size $found]} {
    return {}
  }
  for {set level 0} {$level < $reach} {incr level} {
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects [dict values $found]]] {
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        dict set found [get_full_name $cell] $cell
      }
    }
  }
  return [lmap cell [dict values $found] {sta::sta_to_db_inst $cell}]
}

proc path_cells {path_end reach} {
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne ""} {
      lappend cells $cell
    }
  }
  return [neighbours $cells $reach]
}

proc net_drivers {pin_name} {
  set object [sta::find_pin $pin_name]
  if {$object eq "NULL"} {
    set object [get_ports -quiet $pin_name]
  }
  set drivers {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object] -filter "direction == output"] {
    lappend drivers [get_cells -of_objects $pin]
  }
  return $drivers
}

# One round of restores. Hold paths take in their neighbours from the first round, since the
# smaller input capacitance of a swapped neighbour speeds a path up, which only hold minds.
proc restore_round {reach} {
  set failures [dict create max 0 min 0 rules 0]
  set restore {}

  # Endpoints under their floors
  foreach corner $::corners {
    foreach side {max min} {
      foreach {endpoint path_end} [path_ends_under_margins $corner $side] {
        set floor [dict get $::margins $side]
        set key [list $corner $side $endpoint]
        if {[dict exists $::start_slacks $key]} {
          set floor [expr {min($floor, [dict get $::start_slacks $key])}]
        }
        if {[get_property $path_end slack] >= $floor} {
          continue
        }
        dict incr failures $side
        foreach inst [path_cells $path_end [expr {$side eq "min" ? $reach + 1 : $reach}]] {
          if {[dict exists $::swaps $inst]} {
            dict set restore $inst 1
          }
        }
      }
    }
  }

  # New or worse design rule violations
  dict for {key slack} [rule_violations] {
    if {[dict exists $::start_rules $key] && $slack >= [dict get $::start_rules $key]} {
      continue
    }
    dict incr failures rules
    foreach inst [neighbours [net_drivers [lindex $key 1]] $reach] {
      if {[dict exists $::swaps $inst]} {
        dict set restore $inst 1
      }
    }
  }

  # Old flavours back
  foreach inst [dict keys $restore] {
    $inst swapMaster [[ord::get_db] findMaster [dict get $::swaps $inst]]
    dict unset ::swaps $inst
  }
  return [list $failures [dict size $restore]]
}

# The flavours share footprint and pin shapes, so the cells are swapped in the database and keep
# their wires. The resizer's replace_cell would unroute their nets.
proc swap_flavours {from to threshold} {
  # New flavour for every candidate
  set ::swaps {}
  foreach inst [candidates $from $threshold] {
    set old_name [[$inst getMaster] getName]
    regsub "_$from\$" $old_name "_$to" new_name
    set master [[ord::get_db] findMaster $new_name]
    if {$master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    dict set ::swaps $inst $old_name
  }
  set swapped [dict size $::swaps]
  utl::info FLW 178 "$swapped $from cells with at least $threshold ps of setup slack take $to"

  # A round that finds failures but no swapped cell near them is repeated a net further out.
  set reach 0
  for {set round 1} {$round <= 40} {incr round} {
    lassign [restore_round $reach] failures restored
    set found [format "%d setup and %d hold endpoints under their floors and %d pins over new design rule limits" \
      [dict get $failures max] [dict get $failures min] [dict get $failures rules]]
    if {![tcl::mathop::+ {*}[dict values $failures]]} {
      utl::info FLW 179 "$from to $to: [dict size $::swaps] of $swapped swaps kept"
      return
    }
    set further [expr {$reach ? ", $reach nets further out" : ""}]
    utl::info FLW 180 "$from to $to, round $round: $found, $restored cells restored$further"
    if {$restored} {
      set reach 0
    } elseif {[incr reach] > 3} {
      utl::error FLW 181 "$from to $to: $found, with no cell of this pass to restore within 3 nets"
    }
  }
  utl::error FLW 182 "$from to $to: endpoints or pins still under their floors after 40 rounds"
}

# At SS an SLVT cell has about 22% more delay as LVT (at most 24%), and an LVT cell about 30% more
# as RVT (at most 33%). On this block the paths with 100 to 150 ps of slack hold at most 350 ps of
# SLVT cell delay, and after the first pass those with 150 to 250 ps hold at most 615 ps of LVT
# cell delay. So a cell at the first threshold keeps the 10 ps margin even when every SLVT cell on
# its worst path changes (84 ps), the second comes close (185 ps at 30%), and the restores take
# care of the rest.
swap_flavours SL L [setting POWER_LVT_SLACK 100]
swap_flavours L R [setting POWER_RVT_SLACK 200]

# SUMMARY
# Swaps by flavour pair
set pairs [dict create "SL L" 0 "SL R" 0 "L R" 0]
foreach inst [$block getInsts] {
  set pair [list [flavour [dict get $start_masters $inst]] [flavour [[$inst getMaster] getName]]]
  if {[lindex $pair 0] ne [lindex $pair 1]} {
    dict incr pairs $pair
  }
}
dict for {pair count} $pairs {
  utl::info FLW 186 "[lindex $pair 0] to [lindex $pair 1]: $count cells"
}

# Counts and slacks after
report_flavours after
set after [worst_slacks]
report_slacks after $after

# CHECKS
if {[dict get $after fast min] < [dict get $before fast min]} {
  utl::error FLW 183 [format "worst hold at the fast corner fell from %.2f to %.2f ps" \
    [dict get $before fast min] [dict get $after fast min]]
}
set setup_floor [expr {min([dict get $before slow max], [dict get $margins max])}]
if {[dict get $after slow max] < $setup_floor} {
  utl::error FLW 184 [format "worst setup at the slow corner is %.2f ps, under %.2f ps" [dict get $after slow max] $setup_floor]
}
set unannotated [unannotated_drivers]
if {$unannotated != $start_unannotated} {
  utl::error FLW 185 "the swaps changed the parasitic annotation, $unannotated unannotated drivers against $start_unannotated"
}

# RESULT
# Cells without a Liberty model (fill, tap and decap cells) are left out of the netlist, as in the
# flow's 6_final.v.
file mkdir [file dirname $::env(POWER_OUT_ODB)]
write_db $::env(POWER_OUT_ODB)
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters [file rootname $::env(POWER_OUT_ODB)].v
utl::info FLW 187 "$::env(POWER_OUT_ODB) and its netlist written in [expr {[clock seconds] - $start_time}] s"
