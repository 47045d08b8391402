source $::env(SCRIPTS_DIR)/util.tcl
foreach file [list $::env(ECO1_START) $::env(ECO1_SPEF) $::env(ECO1_SYNTH) $::env(ECO1_BASE_SYNTH) $::env(FLOW_SDC)] {
  if {![file isfile $file]} {
    utl::error FLW 150 "ECO 1 input $file is missing"
  }
}

# DESIGN
# As in the timing ECO, fillers go and incremental routing starts before any edit.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/route.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
set start_cells [dict size $before]

# NEW REGISTERS
# The new registers take the names that synthesis of the patched RTL gives them: a module of
# the hierarchical netlist is named after its instance path, as in lanes_q[5]$_SDFFE_PP0P_ of
# tile_scheduler$tile_compositor.u_scheduler. Registers that the base netlist lacks are the ones
# this script must build, no more and no fewer.
proc netlist_registers {path} {
  set names {}
  set prefix ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^module \\[a-z_]+\$tile_compositor\.(\S+) } $line -> module]} {
      set prefix "[string map {. /} $module]/"
    } elseif {[regexp {^endmodule} $line]} {
      set prefix ""
    } elseif {$prefix ne "" && [regexp {^ +DFFH\S+ \\(\S+) +\(} $line -> name]} {
      lappend names "$prefix$name"
    }
  }
  close $file
  return $names
}

set base_registers {}
foreach name [netlist_registers $::env(ECO1_BASE_SYNTH)] {
  dict set base_registers $name 1
}
set new_registers {}
foreach name [netlist_registers $::env(ECO1_SYNTH)] {
  if {![dict exists $base_registers $name]} {
    lappend new_registers $name
  }
}
utl::info FLW 151 "[llength $new_registers] registers of the patched netlist are new"

proc new_register {pattern} {
  set found [lsearch -all -inline -glob $::new_registers $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 152 "the patched netlist has [llength $found] new registers named $pattern"
  }
  return [lindex $found 0]
}

# DATABASE OBJECTS
# A register of the database by its name without the cell suffix or the escapes of the
# database's names, for instance u_scheduler/dirty_q[3]. Its QN gives the inverted value, and an
# inverter beside it the value.
set ::registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend ::registers [string map {\\ ""} [lindex [split [$inst getName] $] 0]] $inst
  }
}

proc register {name} {
  set found {}
  if {[dict exists $::registers $name]} {
    set found [dict get $::registers $name]
  }
  if {[llength $found] != 1} {
    utl::error FLW 153 "[llength $found] registers of the database are named $name"
  }
  return [lindex $found 0]
}

proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

set ::value_nets {}
proc value {name} {
  if {![dict exists $::value_nets $name]} {
    set net [inverted $name]
    set output [net "eco1_value_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    gate INVx1_ASAP7_75t_R "eco1_value_[regsub -all {[^A-Za-z0-9]+} $name _]" A $net Y $output
    dict set ::value_nets $name $output
  }
  return [dict get $::value_nets $name]
}

# New nets are named apart from the cells that drive them, since a Verilog netlist cannot give a
# net and a cell one name.
proc net {name} {
  set name [regsub {^eco1_} $name eco1_net_]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

set ::new_insts {}
proc gate {master name args} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 154 "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 155 "an instance named $name exists already"
  }
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_insts $inst
  return $inst
}

# SLOT LANES
# Slot s keeps lanes_q[4s+k] for lane k. In the cycle after a lookup, header_accepted and
# header_slot_q name the lanes and the slot; a clean slot (not dirty, open, closed or draining)
# is cleared. The next value is (lanes | accepted & slot) & !clean, one AOI21 from the inverted
# register.
set slot_bits {}
foreach bit {0 1 2} {
  lappend slot_bits [list [inverted "u_scheduler/header_slot_q\[$bit\]"] [value "u_scheduler/header_slot_q\[$bit\]"]]
}

proc decode {prefix bits} {
  set outputs {}
  for {set index 0} {$index < 8} {incr index} {
    set inputs {}
    foreach bit {0 1 2} pin {A B C} {
      lappend inputs $pin [lindex $bits $bit [expr {($index >> $bit) & 1}]]
    }
    set output [net "${prefix}_$index"]
    gate AND3x1_ASAP7_75t_R "${prefix}_$index" {*}$inputs Y $output
    lappend outputs $output
  }
  return $outputs
}

set header_slot [decode eco1_header_slot $slot_bits]
set new_flops {}
for {set slot 0} {$slot < 8} {incr slot} {
  set clean [net "eco1_clean_$slot"]
  gate AND4x1_ASAP7_75t_R "eco1_clean_$slot" \
    A [inverted "u_scheduler/dirty_q\[$slot\]"] B [inverted "u_scheduler/slot_open\[$slot\]"] \
    C [inverted "u_scheduler/closed_q\[$slot\]"] D [inverted "u_scheduler/draining_q\[$slot\]"] Y $clean
  for {set lane 0} {$lane < 4} {incr lane} {
    set bit [expr {4 * $slot + $lane}]
    set name [new_register "u_scheduler/lanes_q\\\[$bit\\\]\$*"]
    set lanes_inverted [net "eco1_slot_lanes_n_$bit"]
    set unset [net "eco1_slot_unset_$bit"]
    set next [net "eco1_slot_next_$bit"]
    gate NAND2x1_ASAP7_75t_R "eco1_slot_set_$bit" A [value "u_scheduler/header_accepted\[$lane\]"] B [lindex $header_slot $slot] Y $unset
    gate AOI21x1_ASAP7_75t_R "eco1_slot_next_$bit" A1 $lanes_inverted A2 $unset B $clean Y $next
    lappend new_flops [gate SDFHx1_ASAP7_75t_L $name D $next QN $lanes_inverted] "u_scheduler/slot_open\[$slot\]"
  }
}

# DRAIN LANES
# The drain takes the lanes of the slot that drain_slot names when it takes a start that is not
# a clear, as it takes the flags. The eight-way select works on inverted values.
set drain_bits {}
foreach bit {0 1 2} {
  lappend drain_bits [list [inverted "u_scheduler/drain_slot\[$bit\]"] [value "u_scheduler/drain_slot\[$bit\]"]]
}
set drain_slot [decode eco1_drain_slot $drain_bits]

set take [net eco1_drain_take]
set keep [net eco1_drain_keep]
gate AND3x1_ASAP7_75t_R eco1_drain_take A [value "u_scheduler/drain_start"] B [value "u_drain/drain_ready"] \
  C [inverted "u_scheduler/drain_clear_only"] Y $take
gate INVx1_ASAP7_75t_R eco1_drain_keep A $take Y $keep

for {set lane 0} {$lane < 4} {incr lane} {
  set pairs {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set output [net "eco1_drain_pair_${lane}_$pair"]
    set low [expr {2 * $pair}]
    set high [expr {2 * $pair + 1}]
    gate AO22x1_ASAP7_75t_R "eco1_drain_pair_${lane}_$pair" \
      A1 [lindex $drain_slot $low] A2 [net "eco1_slot_lanes_n_[expr {4 * $low + $lane}]"] \
      B1 [lindex $drain_slot $high] B2 [net "eco1_slot_lanes_n_[expr {4 * $high + $lane}]"] Y $output
    lappend pairs $output
  }
  set selected [net "eco1_drain_selected_n_$lane"]
  gate OR4x1_ASAP7_75t_R "eco1_drain_selected_$lane" A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2] D [lindex $pairs 3] Y $selected
  set name [new_register "u_drain/lanes_q\\\[$lane\\\]\$*"]
  set lanes_inverted [net "eco1_drain_lanes_n_$lane"]
  set next [net "eco1_drain_next_$lane"]
  gate AOI22x1_ASAP7_75t_R "eco1_drain_next_$lane" A1 $take A2 $selected B1 $keep B2 $lanes_inverted Y $next
  lappend new_flops [gate SDFHx1_ASAP7_75t_L $name D $next QN $lanes_inverted] "u_drain/flags_q\[0\]"
}

# PACKER LANES
# The packer loads its header when the drain consumes a return entry that starts a tile:
# back_enable_q, a stored entry, and the selected entry's starts_tile_q.
set stored [net eco1_packer_stored]
gate NAND3x1_ASAP7_75t_R eco1_packer_stored A [inverted "u_drain/stored_q\[0\]"] B [inverted "u_drain/stored_q\[1\]"] \
  C [inverted "u_drain/stored_q\[2\]"] Y $stored
set starts {}
for {set entry 0} {$entry < 5} {incr entry} {
  set output [net "eco1_packer_start_$entry"]
  gate NOR2x1_ASAP7_75t_R "eco1_packer_start_$entry" A [inverted "u_drain/read_select_q\[$entry\]"] \
    B [inverted "u_drain/g_return\[$entry\].starts_tile_q"] Y $output
  lappend starts $output
}
set first [net eco1_packer_first]
gate OR5x1_ASAP7_75t_R eco1_packer_first A [lindex $starts 0] B [lindex $starts 1] C [lindex $starts 2] D [lindex $starts 3] E [lindex $starts 4] Y $first
set load [net eco1_packer_load]
set hold [net eco1_packer_hold]
gate AND3x1_ASAP7_75t_R eco1_packer_load A [value "u_drain/back_enable_q"] B $stored C $first Y $load
gate INVx1_ASAP7_75t_R eco1_packer_hold A $load Y $hold

for {set lane 0} {$lane < 4} {incr lane} {
  set name [new_register "u_drain/u_packer/lanes_q\\\[$lane\\\]\$*"]
  set lanes_inverted [net "eco1_packer_lanes_n_$lane"]
  set next [net "eco1_packer_next_$lane"]
  gate AOI22x1_ASAP7_75t_R "eco1_packer_next_$lane" A1 $load A2 [net "eco1_drain_lanes_n_$lane"] B1 $hold B2 $lanes_inverted Y $next
  lappend new_flops [gate SDFHx1_ASAP7_75t_L $name D $next QN $lanes_inverted] "u_drain/u_packer/flags_q\[0\]"
}

# HEADER BEAT
# Beat 0 left bits 33:30 at 0, so the lanes are ORed onto the beat data while beat_number_q is
# 0, and every load of the old net moves to the new one.
set low_zero [net eco1_beat_low_zero]
set high_zero [net eco1_beat_high_zero]
set header [net eco1_beat_header]
gate AND3x1_ASAP7_75t_R eco1_beat_low_zero A [inverted "u_drain/u_packer/beat_number_q\[0\]"] \
  B [inverted "u_drain/u_packer/beat_number_q\[1\]"] C [inverted "u_drain/u_packer/beat_number_q\[2\]"] Y $low_zero
gate AND3x1_ASAP7_75t_R eco1_beat_high_zero A [inverted "u_drain/u_packer/beat_number_q\[3\]"] \
  B [inverted "u_drain/u_packer/beat_number_q\[4\]"] C [inverted "u_drain/u_packer/beat_number_q\[5\]"] Y $high_zero
gate AND2x2_ASAP7_75t_R eco1_beat_header A $low_zero B $high_zero Y $header

proc move_loads {old new} {
  set moved 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new
      incr moved
    }
  }
  if {!$moved || [llength [$old getBTerms]]} {
    utl::error FLW 156 "[$old getName] has $moved loads to move"
  }
}

for {set lane 0} {$lane < 4} {incr lane} {
  set bit [expr {30 + $lane}]
  set old [$block findNet "u_drain/beat_data\\\[$bit\\\]"]
  if {$old eq "NULL"} {
    utl::error FLW 157 "no net u_drain/beat_data\[$bit\]"
  }
  set lanes [net "eco1_packer_lanes_$lane"]
  gate INVx1_ASAP7_75t_R "eco1_packer_lanes_$lane" A [net "eco1_packer_lanes_n_$lane"] Y $lanes
  set beat [net "eco1_beat_data_$bit"]
  move_loads $old $beat
  gate AO21x1_ASAP7_75t_R "eco1_beat_data_$bit" A1 $header A2 $lanes B $old Y $beat
}

# IDENTIFIER
# ID goes from 0x54430100 to 0x54430101. Bit 0 of a read of word 0 was 0, so a read held at word
# 0 now ORs a 1 into the read data register's next value.
set word_low [net eco1_id_word_low]
set word_middle [net eco1_id_word_middle]
set word_zero [net eco1_id_word_zero]
gate AND4x1_ASAP7_75t_R eco1_id_word_low A [inverted "u_registers/read_word_q\[0\]"] B [inverted "u_registers/read_word_q\[1\]"] \
  C [inverted "u_registers/read_word_q\[2\]"] D [inverted "u_registers/read_word_q\[3\]"] Y $word_low
gate AND4x1_ASAP7_75t_R eco1_id_word_middle A [inverted "u_registers/read_word_q\[4\]"] B [inverted "u_registers/read_word_q\[5\]"] \
  C [inverted "u_registers/read_word_q\[6\]"] D [inverted "u_registers/read_word_q\[7\]"] Y $word_middle
gate AND4x1_ASAP7_75t_R eco1_id_word_zero A $word_low B $word_middle C [inverted "u_registers/read_word_q\[8\]"] \
  D [inverted "u_registers/read_word_q\[9\]"] Y $word_zero
set data_pin [[register "u_registers/s_axil_rdata\[0\]"] findITerm D]
set old_data [$data_pin getNet]
set new_data [net eco1_id_read_data_0]
$data_pin disconnect
$data_pin connect $new_data
gate AO21x1_ASAP7_75t_R eco1_id_read_data_0 A1 $word_zero A2 [value "u_registers/read_held_q"] B $old_data Y $new_data

set built [lmap {flop neighbour} $new_flops {string map {\\ ""} [$flop getName]}]
if {[lsort $built] ne [lsort $new_registers]} {
  utl::error FLW 158 "the registers built differ from the new registers of the patched netlist"
}

# PLACEMENT
# A new cell starts at the centre of the cells that it connects to, those placed before first,
# and legalization then finds free sites there with every start cell locked.
proc centre {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lassign [$other_inst getLocation] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc place_near {insts placed} {
  set waiting $insts
  while {[llength $waiting]} {
    set still {}
    set located {}
    foreach inst $waiting {
      set location [centre $inst $placed]
      if {![llength $location]} {
        lappend still $inst
        continue
      }
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend located $inst
    }
    if {![llength $located]} {
      utl::error FLW 159 "[llength $still] new cells connect to no placed cell"
    }
    foreach inst $located {
      dict set placed [$inst getName] 1
    }
    set waiting $still
  }
  return $placed
}

set placed [place_near $::new_insts $before]

# CLOCKS
# A new register hangs on a leaf of the tree below its neighbours' clock gate, the one whose
# registers lie nearest, and moves to within 8 um of their centre, since a long leaf wire would
# break the clock slew limit there. A leaf takes at most four new registers. The other new
# cells are then placed again around the registers.
proc gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The tree builder's dummy loads, which drive nothing, are passed over.
proc tree_leaves {net} {
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      dict for {leaf loads} [tree_leaves [$output getNet]] {
        dict set leaves $leaf $loads
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers]} {
    dict set leaves $net $registers
  }
  return $leaves
}

proc leaves {neighbour} {
  set clock [[[register $neighbour] findITerm CLK] getNet]
  set gate [gate_of $clock]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 160 "the clock of $neighbour does not come from a clock gate"
  }
  return [tree_leaves [[$gate findITerm GCLK] getNet]]
}

proc load_centre {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set reach [expr {8.0 * $dbu}]
set taken {}
foreach {flop neighbour} $new_flops {
  lassign [$flop getLocation] x y
  set best {}
  dict for {leaf loads} [leaves $neighbour] {
    if {[dict exists $taken [$leaf getName]] && [dict get $taken [$leaf getName]] >= 4} {
      continue
    }
    lassign [load_centre $loads] centre_x centre_y
    set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {![llength $best] || $length < [lindex $best 0]} {
      set best [list $length $leaf $centre_x $centre_y]
    }
  }
  lassign $best length leaf centre_x centre_y
  dict incr taken [$leaf getName]
  [$flop findITerm CLK] connect $leaf
  if {$length > $reach} {
    $flop setLocation [expr {round($centre_x + ($x - $centre_x) * $reach / $length)}] \
      [expr {round($centre_y + ($y - $centre_y) * $reach / $length)}]
  }
  utl::info FLW 161 [format "%s on %s, %.1f um from the centre of its registers" [$flop getName] [$leaf getName] \
    [expr {double($length) / $dbu}]]
}

set placed $before
foreach {flop neighbour} $new_flops {
  dict set placed [$flop getName] 1
}
set others {}
foreach inst $::new_insts {
  if {![dict exists $placed [$inst getName]]} {
    lappend others $inst
  }
}
place_near $others $placed

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# SCAN
# Each new register goes into a core_clk chain right behind a scan flop of that domain whose QN
# feeds the next shift input directly, preferring one on the same clock leaf, so that the new
# link has no clock skew, and else the nearest. It takes that flop's shift enable.
set core_flops {}
foreach cell [all_registers -cells -edge_triggered -clock core_clk] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $::new_insts} {
    lappend core_flops $inst
  }
}

proc next_shift_input {flop} {
  set found NULL
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set found $iterm
    }
  }
  return $found
}

foreach {flop neighbour} $new_flops {
  set clock [[$flop findITerm CLK] getNet]
  set best {}
  foreach other $core_flops {
    if {[next_shift_input $other] eq "NULL"} {
      continue
    }
    set cost [expr {[distance $flop $other] + ([[$other findITerm CLK] getNet] eq $clock ? 0 : 1000000 * $dbu)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $other]
    }
  }
  set previous [lindex $best 1]
  set shift_in [next_shift_input $previous]
  $shift_in disconnect
  $shift_in connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  lappend core_flops $flop
}
utl::info FLW 162 "[llength $::new_insts] cells added for the new logic, [expr {[llength $new_flops] / 2}] of them registers"

# Only new cells may move, so every start cell is locked meanwhile.
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize $before

# Nets that gained or lost a pin, or whose cells moved or changed, against the start
proc changed_nets {before after} {
  set nets {}
  dict for {name state} $after {
    lassign $state master location orient pins
    if {![dict exists $before $name]} {
      lappend nets {*}[dict values $pins]
      continue
    }
    lassign [dict get $before $name] old_master old_location old_orient old_pins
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
      lappend nets {*}[dict values [lindex $state 3]]
    }
  }
  return [lsort -unique $nets]
}

# PARASITICS
# Every edit comes before the estimate, since an edit after it stops repair_timing (EST-0104).
# The signed-off parasitics then stand for every net that keeps its wires, and the nets that
# the edit changed are estimated again.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}
set edited_nets [changed_nets $before [cell_state]]
foreach name $edited_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    est::estimate_parasitic_net [get_nets $name]
  }
}

proc report_slack {stage} {
  utl::info FLW 163 [format "%s: worst setup %.1f ps, worst hold %.1f ps" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

report_slack "new logic placed"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# REPAIR
# Only the nets that the edit made or changed are repaired, with the timing ECO's margins. The
# others keep their signed-off wires: on extracted parasitics about 40 of them lie above the
# flow's own 120 ps data slew rule, though under the Liberty limit, and buffering them would
# take the ECO into logic that it does not change. No buffer is removed, since the frozen
# placement allows no start cell to go.
set held_nets {}
set edited [dict create]
foreach name $edited_nets {
  dict set edited $name 1
}
foreach net [$block getNets] {
  if {![dict exists $edited [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_design
repair_timing_helper
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_slack repaired

# Resized start cells keep their sites. One whose new size overlaps another start cell gets its
# old size back.
set boxes {}
set resized_insts {}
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
      utl::info FLW 164 "$name keeps $old_master, since [[$inst getMaster] getName] would overlap $other_name"
      $inst swapMaster [$db findMaster $old_master]
      break
    }
  }
}
legalize $before
report_slack legalized

# CHANGED CELLS AND NETS
set after [cell_state]
set added 0
set resized 0
set moved 0
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if {[lindex $state 0] ne $old_master} {
    incr resized
  }
  if {[lindex $state 1] ne $old_location} {
    incr moved
  }
}
set removed [expr {[dict size $before] + $added - [dict size $after]}]
if {$moved || $removed} {
  utl::error FLW 165 "$moved start cells moved and $removed removed"
}
set rerouted 0
set rerouted_nets [changed_nets $before $after]
foreach name $rerouted_nets {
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
utl::info FLW 166 "$added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets to route"
set list_file [open $::env(REPORTS_DIR)/eco1_nets.txt w]
puts $list_file [join $rerouted_nets \n]
close $list_file
set list_file [open $::env(REPORTS_DIR)/eco1_cells.txt w]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lassign $state master location
    puts $list_file [format "%s %s %.3f %.3f" $name $master {*}[lmap value $location {expr {double($value) / $dbu}}]]
  }
}
close $list_file

# A trial may stop here, with the placed edit saved, to judge it before routing.
write_db $::env(RESULTS_DIR)/6_0_eco1_placed.odb
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "placed"} {
  exit
}

# ROUTING
# As in the timing ECO: the congestion that the incremental router reports against the routed
# wires is allowed, and the tree's non-default rules come off the nets that keep their wires
# while the changed nets are routed, since read back from the database those wires break their
# own spacing.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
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
  utl::error FLW 167 "$violations routing violations left, see $::env(REPORTS_DIR)/eco1_route_drc.rpt"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 168 "unrouted nets left"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing on the new wiring, extracted as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco1.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco1.spef
}
report_slack routed
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
