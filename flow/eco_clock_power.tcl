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
    utl::error FLW 200 "$name is not set"
  }
}
foreach file [list $::env(POWER_ODB) $::env(POWER_SPEF)] {
  if {![file isfile $file]} {
    utl::error FLW 201 "input $file is missing"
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

set corners [flow_variable CORNERS]
foreach corner {slow fast} {
  if {$corner ni $corners} {
    utl::error FLW 202 "the flow's corners ($corners) do not include $corner"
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
foreach name {DATA_MAX_TRANSITION DATA_MAX_FANOUT} {
  set ::env($name) [flow_variable $name]
}
set ::clock_tree_built 1
read_sdc [flow_variable FLOW_SDC]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# CLOCK TREE
proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# The clock cells above a clock input, nearest first
proc clock_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [clock_input [$driver getInst]]
  }
}

# Buffers, inverters and clock gates on clock nets
set ancestors {}
set net_cells {}
foreach inst [$block getInsts] {
  set input [clock_input $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
    continue
  }
  dict set ancestors $inst [clock_chain $input]
  dict lappend net_cells [$input getNet] $inst
}

proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set edge rise
  while {[$edges has_next]} {
    set timing_edge [$edges next]
    if {[$timing_edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# Register and macro clock pins: {edge chain macro clock net}
set sinks {}
set sink_cells {}
set inst_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterms [lmap name {rclk wclk} {$inst findITerm $name}]
  } elseif {[regexp {^(DFF|SDF|ASYNC|DLL|DHL)} [$master getName]]} {
    set iterms [list [$inst findITerm CLK]]
  } else {
    continue
  }
  foreach iterm $iterms {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set edge [active_edge $pin]
    set clock ""
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge max] {
      set clock [lindex $key 0]
    }
    if {$clock eq ""} {
      continue
    }
    set chain [clock_chain $iterm]
    dict set sinks $pin [list $edge $chain [$master isBlock] $clock [$iterm getNet]]
    dict lappend inst_sinks $inst $pin
    foreach cell $chain {
      dict lappend sink_cells $cell $pin
    }
  }
}

# The tree stage moves clock gates between tree nets, and a buffer whose loads all moved away
# keeps switching. Such buffers are counted here, and they take RVT below.
set unloaded 0
dict for {inst chain} $ancestors {
  if {![dict exists $sink_cells $inst] && ![string match ICG* [[$inst getMaster] getName]]
      && [[$inst findITerm Y] getNet] ne "NULL"} {
    incr unloaded
  }
}
if {![dict size $sinks]} {
  utl::error FLW 219 "no register or macro clock pin takes a clock"
}
utl::info FLW 203 "[dict size $ancestors] clock cells above [dict size $sinks] register and macro clock pins,\
  $unloaded buffers with none below them"

# ARRIVALS AND SLEWS
# {pin ps}: the late arrival of each sink's active edge at one corner, from its clock's edge
proc sink_arrivals {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {pin sink} $::sinks {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] [lindex $sink 0] max] {
      if {[lindex $key 1] ne $corner} {
        continue
      }
      set time [expr {$time * 1e12}]
      if {![dict exists $arrivals $pin] || $time > [dict get $arrivals $pin]} {
        dict set arrivals $pin $time
      }
    }
  }
  return $arrivals
}

# {pin ps}: the slew at each sink, the worse of both corners
proc sink_slews {} {
  sta::worst_slack_cmd max
  set slews {}
  dict for {pin sink} $::sinks {
    dict set slews $pin [get_property $pin slew_max]
  }
  return $slews
}

# {insertion skew arrivals latest} at one corner. Core and configuration registers share one
# skew, since cfg_clk is timed against core_clk.
proc clock_figures {corner} {
  set arrivals [sink_arrivals $corner]
  set insertion 0.0
  set earliest 1e30
  set latest -1e30
  dict for {pin time} $arrivals {
    set insertion [expr {max($insertion, $time)}]
    lassign [dict get $::sinks $pin] - - macro clock
    if {!$macro && $clock in {core_clk cfg_clk}} {
      set earliest [expr {min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
    }
  }
  return [list $insertion [expr {$latest - $earliest}] $arrivals $latest]
}

# TIMING AND CELLS
# {corner {max setup min hold}} in ps
proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set slacks $corner $side [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    }
  }
  return $slacks
}

proc report_slacks {stage slacks} {
  dict for {corner sides} $slacks {
    utl::info FLW 204 [format "%s, %s corner: worst setup %.2f ps, worst hold %.2f ps" $stage $corner \
      [dict get $sides max] [dict get $sides min]]
  }
}

proc report_clocks {stage} {
  foreach corner $::corners {
    lassign [clock_figures $corner] insertion skew
    utl::info FLW 205 [format "%s, %s corner: insertion %.1f ps, core_clk and cfg_clk skew %.1f ps" \
      $stage $corner $insertion $skew]
  }
}

proc report_flavours {stage} {
  set counts [dict create SL 0 L 0 R 0]
  dict for {inst chain} $::ancestors {
    set name [[$inst getMaster] getName]
    if {[flavour $name] ne "" && ![string match ICG* $name]} {
      dict incr counts [flavour $name]
    }
  }
  utl::info FLW 206 "$stage: [dict get $counts SL] SLVT, [dict get $counts L] LVT and [dict get $counts R] RVT clock buffers"
}

proc unannotated_drivers {} {
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    utl::error FLW 207 "report_parasitic_annotation gave no count of unannotated drivers"
  }
  return $count
}

# Starting point
set before [worst_slacks]
report_slacks before $before
report_clocks before
report_flavours before
set start_unannotated [unannotated_drivers]
set start_masters {}
dict for {inst chain} $ancestors {
  dict set start_masters $inst [[$inst getMaster] getName]
}

# SLACK FLOORS
# No endpoint may end under the ECO's margin, or under its own slack before the swaps where that
# was lower. The pass is the ECO's last and changes no wire, so sign-off times these parasitics.
set margins [dict create max [setting ECO_SETUP_MARGIN 5.0] min [setting ECO_HOLD_MARGIN 5.0]]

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
      utl::error FLW 208 "$count $check violations read from the report, [sta::${check}_violation_count] counted by the timer"
    }
  }
  return $violations
}

set start_rules [rule_violations]

# Port budgets count from a register near each clock's mean arrival, the SDC's reference pin, so
# on a port's side a path follows that register's clock.
set reference_pins {}
foreach key [array names ::clock_arrival::chosen] {
  dict lappend reference_pins [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
}

# CLOCK LIMITS
# The limits of make clock_trees and make lane_capture (insertion 350 ps, skew 80 ps) less 5 ps.
# Sign-off holds clock pins to 60 ps of slew at TT, where they are about 4% faster than at SS,
# so a pin may reach 60 ps at SS, or keep its own slew where that was higher.
set insertion_ceiling [expr {[setting INSERTION_LIMIT_PS 350.0] - 5.0}]
set skew_ceiling [expr {[setting SKEW_LIMIT_PS 80.0] - 5.0}]
set slew_ceiling [setting CLOCK_SLEW_LIMIT_PS 60.0]
set start_slews [sink_slews]

# SWAPS
# Clock buffers, delay buffers and dummy loads of the flavour. The lane capture buffers keep
# theirs, since the capture window is measured from them.
proc candidates {from} {
  set found {}
  dict for {inst chain} $::ancestors {
    set name [[$inst getMaster] getName]
    if {[flavour $name] ne $from || [string match ICG* $name] || [$inst isDoNotTouch]
        || [string match lane*_capture_clock_buffer [$inst getName]]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

proc gated {inst} {
  foreach cell [dict get $::ancestors $inst] {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc cell_delay {inst} {
  set output [sta::find_pin "[$inst getName]/Y"]
  set input [sta::find_pin "[$inst getName]/A"]
  return [expr {max([get_property $output arrival_max_rise] - [get_property $input arrival_max_rise], 0.0)}]
}

proc nearest_swap {pin} {
  foreach cell [lindex [dict get $::sinks $pin] 1] {
    if {[dict exists $::swaps $cell]} {
      return $cell
    }
  }
  return ""
}

# {chain net} of each clock path that one end of a path follows: a register's own, a clock
# gate's, or at a port its clock's reference pins
proc end_clocks {path_end end} {
  set pin [get_property $path_end $end]
  set clock_pins {}
  if {[$pin is_top_level_port]} {
    set clock [expr {$end eq "startpoint" ? [get_property $path_end startpoint_clock] : [$path_end target_clk]}]
    if {$clock ne "NULL" && [dict exists $::reference_pins [get_name $clock]]} {
      set clock_pins [dict get $::reference_pins [get_name $clock]]
    }
  } else {
    set cell [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $::inst_sinks $cell]} {
      set clock_pins [dict get $::inst_sinks $cell]
    } elseif {[dict exists $::ancestors $cell]} {
      return [list [list [dict get $::ancestors $cell] [[clock_input $cell] getNet]]]
    }
  }
  return [lmap clock_pin $clock_pins {
    set sink [dict get $::sinks $clock_pin]
    list [lindex $sink 1] [lindex $sink 4]
  }]
}

# Swapped cells to restore for a path end under its floor: the nearest one above the register
# whose clock came later (the launching one for setup, the capturing one for hold) that does not
# also clock the other register, else those above either. A swap also moves the other cells on
# its net by its smaller input capacitance, so the swapped cells beside both clock paths come last.
proc path_swaps {path_end side} {
  set late [expr {$side eq "max" ? "startpoint" : "endpoint"}]
  set early [expr {$side eq "max" ? "endpoint" : "startpoint"}]
  set chains {}
  set nets {}
  foreach end [list $late $early] {
    dict set chains $end {}
    foreach clock [end_clocks $path_end $end] {
      lassign $clock chain net
      dict lappend chains $end {*}$chain
      lappend nets $net {*}[lmap cell $chain {[clock_input $cell] getNet}]
    }
  }

  foreach cell [dict get $chains $late] {
    if {[dict exists $::swaps $cell] && $cell ni [dict get $chains $early]} {
      return [list $cell]
    }
  }
  set found {}
  foreach cell [concat {*}[dict values $chains]] {
    if {[dict exists $::swaps $cell]} {
      lappend found $cell
    }
  }
  if {[llength $found]} {
    return $found
  }
  foreach net $nets {
    foreach cell [expr {[dict exists $::net_cells $net] ? [dict get $::net_cells $net] : {}}] {
      if {[dict exists $::swaps $cell]} {
        lappend found $cell
      }
    }
  }
  return $found
}

proc restore_round {} {
  set failures [dict create insertion 0 skew 0 slew 0 setup 0 hold 0 rules 0]
  set restore {}

  # Insertion and skew. The swaps only delay sinks, so a skew over its ceiling comes from the
  # latest registers.
  foreach corner $::corners {
    lassign [clock_figures $corner] insertion skew arrivals latest
    dict for {pin time} $arrivals {
      if {$time > $::insertion_ceiling || ($skew > $::skew_ceiling && $time > $latest - 5.0)} {
        dict incr failures [expr {$time > $::insertion_ceiling ? "insertion" : "skew"}]
        set cell [nearest_swap $pin]
        if {$cell ne ""} {
          dict set restore $cell 1
        }
      }
    }
  }

  # Clock pin slews
  dict for {pin slew} [sink_slews] {
    if {$slew > max($::slew_ceiling, [dict get $::start_slews $pin] + 0.01)} {
      dict incr failures slew
      set cell [nearest_swap $pin]
      if {$cell ne ""} {
        dict set restore $cell 1
      }
    }
  }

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
        dict incr failures [expr {$side eq "max" ? "setup" : "hold"}]
        foreach cell [path_swaps $path_end $side] {
          dict set restore $cell 1
        }
      }
    }
  }

  # New or worse design rule violations, on a net that a swapped cell or one below it drives
  dict for {key slack} [rule_violations] {
    if {[dict exists $::start_rules $key] && $slack >= [dict get $::start_rules $key]} {
      continue
    }
    dict incr failures rules
    set pin [sta::find_pin [lindex $key 1]]
    if {$pin eq "NULL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set cell [sta::sta_to_db_inst [$driver instance]]
      set chain [expr {[dict exists $::ancestors $cell] ? [dict get $::ancestors $cell] : {}}]
      foreach candidate [concat [list $cell] $chain] {
        if {[dict exists $::swaps $candidate]} {
          dict set restore $candidate 1
          break
        }
      }
    }
  }

  # Old flavours back
  foreach cell [dict keys $restore] {
    $cell swapMaster [[ord::get_db] findMaster [dict get $::swaps $cell]]
    dict unset ::swaps $cell
  }
  return [list $failures [dict size $restore]]
}

# Free-running cells come first, since they switch in idle while the gated ones only leak, and
# deeper ones before shallower, since a tree has more cells near its sinks. A cell takes the new
# flavour while every sink below it stays under the insertion ceiling by the estimate. The
# flavours share footprint and pin shapes, so the cells are swapped in the database and keep
# their wires.
proc swap_flavours {from to ratio} {
  set order {}
  foreach inst [candidates $from] {
    lappend order [list [gated $inst] [expr {-[llength [dict get $::ancestors $inst]]}] $inst]
  }
  set arrivals [sink_arrivals slow]
  set added {}
  set ::swaps {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $order]] {
    set inst [lindex $entry 2]
    set old_name [[$inst getMaster] getName]
    regsub "_$from\$" $old_name "_$to" new_name
    if {[[ord::get_db] findMaster $new_name] eq "NULL"} {
      continue
    }
    set pins [expr {[dict exists $::sink_cells $inst] ? [dict get $::sink_cells $inst] : {}}]
    set delay [expr {[llength $pins] ? $ratio * [cell_delay $inst] : 0.0}]
    set fits 1
    foreach pin $pins {
      set later [expr {[dict exists $added $pin] ? [dict get $added $pin] : 0.0}]
      if {[dict get $arrivals $pin] + $later + $delay > $::insertion_ceiling} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    foreach pin $pins {
      dict set added $pin [expr {([dict exists $added $pin] ? [dict get $added $pin] : 0.0) + $delay}]
    }
    dict set ::swaps $inst $old_name
  }
  dict for {inst old_name} $::swaps {
    regsub "_$from\$" $old_name "_$to" new_name
    $inst swapMaster [[ord::get_db] findMaster $new_name]
  }
  set swapped [dict size $::swaps]
  utl::info FLW 209 "$swapped of [llength $order] $from clock cells take $to"

  # Each round gives the old flavour back to the cells nearest the misses.
  for {set round 1} {$round <= 40} {incr round} {
    lassign [restore_round] failures restored
    if {![tcl::mathop::+ {*}[dict values $failures]]} {
      utl::info FLW 210 "$from to $to: [dict size $::swaps] of $swapped swaps kept"
      return
    }
    set found [join [lmap {name count} $failures {string cat $count " " $name}] ", "]
    utl::info FLW 211 "$from to $to, round $round: misses in $found, $restored cells restored"
    if {!$restored} {
      utl::error FLW 212 "$from to $to: misses in $found, with no swapped cell to restore"
    }
  }
  utl::error FLW 213 "$from to $to: limits or floors still missed after 40 rounds"
}

# At SS an SLVT buffer has about 22% more delay as LVT (24% at most), and an LVT one about 30%
# more as RVT (33% at most), so the estimate takes the larger figures.
swap_flavours SL L 0.24
swap_flavours L R 0.33

# SUMMARY
set pairs [dict create "SL L" 0 "SL R" 0 "L R" 0]
set changes {}
dict for {inst old_master} $start_masters {
  set master [[$inst getMaster] getName]
  set pair [list [flavour $old_master] [flavour $master]]
  if {[lindex $pair 0] ne [lindex $pair 1]} {
    dict incr pairs $pair
    lappend changes "[$inst getName] $old_master $master"
  }
}
dict for {pair count} $pairs {
  utl::info FLW 214 "[lindex $pair 0] to [lindex $pair 1]: $count clock cells"
}
report_flavours after
report_clocks after
set after [worst_slacks]
report_slacks after $after

# CHECKS
if {[dict get $after fast min] < [dict get $before fast min]} {
  utl::error FLW 215 [format "worst hold at the fast corner fell from %.2f to %.2f ps" \
    [dict get $before fast min] [dict get $after fast min]]
}
set setup_floor [expr {min([dict get $before slow max], [dict get $margins max])}]
if {[dict get $after slow max] < $setup_floor} {
  utl::error FLW 216 [format "worst setup at the slow corner is %.2f ps, under %.2f ps" [dict get $after slow max] $setup_floor]
}
set unannotated [unannotated_drivers]
if {$unannotated != $start_unannotated} {
  utl::error FLW 217 "the swaps changed the parasitic annotation, $unannotated unannotated drivers against $start_unannotated"
}

# RESULT
# Cells without a Liberty model (fill, tap and decap cells) are left out of the netlist, as in the
# flow's 6_final.v. The changed cells are listed beside the database.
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
set file [open [file join [file dirname $::env(POWER_OUT_ODB)] clock_flavours.txt] w]
puts $file [join $changes \n]
close $file
utl::info FLW 218 "$::env(POWER_OUT_ODB) and its netlist written in [expr {[clock seconds] - $start_time}] s"
