# CLOCK TREE ON THE ROUTED WIRES
# Sourced by the ECO after the database is read and before any parasitics are made. The nets
# whose wires change are collected in clock_nets and estimated again after the SPEF is read.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_nets {}

proc clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The tree builder hangs dummy loads, an inverter or buffer that drives nothing, on some leaves.
# They are no branch of the tree.
proc dummy_load {inst} {
  if {![clock_buffer $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

proc note_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::clock_nets [$net getName]
    }
  }
}

# Leaf nets: clock nets driven by a buffer whose loads are registers, clock gates and macros.
# The lane capture buffers stay beside their capture columns.
proc leaf_nets {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match lane*_capture_clock [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      continue
    }
    set loads {}
    set branch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dummy_load $inst]} {
        continue
      }
      if {[clock_buffer $inst]} {
        set branch 1
        break
      }
      lappend loads $inst
    }
    if {!$branch && [llength $loads]} {
      lappend leaves [list $net [$driver getInst] $loads]
    }
  }
  return $leaves
}

# LEAF BUFFERS TO THEIR LOADS
# A leaf buffer far from its registers breaks the clock slew limit at them, as bank 6's read
# clock leaf did 31 um away. One more than 20 um from the centre of its loads is moved there,
# and legalization finds its site.
set leaf_reach 20.0
foreach leaf [leaf_nets] {
  lassign $leaf net buffer loads
  set target [centre $loads]
  set offset [distance [$buffer getLocation] $target]
  if {$offset > $leaf_reach} {
    utl::info FLW 137 [format "%s moved %.1f um to the centre of its %d loads" [$buffer getName] $offset [llength $loads]]
    $buffer setLocation {*}$target
    note_nets $buffer
  }
}

# LONG LEAF INPUTS
# A leaf buffer far from the buffer that drives it sits at the end of a long wire on a net that
# its siblings share, as the core reset synchronizer's leaf did 113 um from its parent, 62 ps
# late. One more than 90 um away is moved towards its parent until it lies 35 um from the centre
# of its loads, which splits the quadratic wire delay between the two nets. Midway, its 56 um
# leaf wire gave 59 ps of slew at the registers. The next longest leaf input of the database
# was 73 um.
set input_reach 90.0
set leaf_wire 35.0
foreach leaf [leaf_nets] {
  lassign $leaf net buffer loads
  set parent [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL"} {
    continue
  }
  set parent [$parent getInst]
  set offset [distance [$buffer getLocation] [$parent getLocation]]
  if {$offset <= $input_reach} {
    continue
  }
  lassign [$parent getLocation] parent_x parent_y
  lassign [centre $loads] load_x load_y
  set span [distance [list $parent_x $parent_y] [list $load_x $load_y]]
  set share [expr {min(1.0, $leaf_wire / $span)}]
  set target [list [expr {round($load_x + ($parent_x - $load_x) * $share)}] [expr {round($load_y + ($parent_y - $load_y) * $share)}]]
  utl::info FLW 138 [format "%s, %.1f um from %s, moved to %.0f um from its loads" [$buffer getName] $offset [$parent getName] $leaf_wire]
  $buffer setLocation {*}$target
  note_nets $buffer
}

# FAR REGISTERS
# A register that lies far from the rest of its leaf, as the configuration reset synchronizer's
# two flops lay 80 um from their leaf buffer beside the reset pin, gets a leaf buffer of its own
# beside it, of the same cell and on the same parent net. Registers more than 60 um from
# their leaf buffer are split off so.
set register_reach 60.0
foreach leaf [leaf_nets] {
  lassign $leaf net buffer loads
  set far {}
  foreach inst $loads {
    if {[distance [$inst getLocation] [$buffer getLocation]] > $register_reach} {
      lappend far $inst
    }
  }
  if {![llength $far] || [llength $far] == [llength $loads]} {
    continue
  }
  set name [$buffer getName]_far
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $far_net
  foreach inst $far {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} {
        $iterm connect $far_net
      }
    }
  }
  $copy setLocation {*}[centre $far]
  $copy setPlacementStatus PLACED
  utl::info FLW 141 [format "%s takes %d registers %.0f um or more from %s" $name [llength $far] $register_reach [$buffer getName]]
  note_nets $copy
  lappend clock_nets [$net getName]
}
set clock_nets [lsort -unique $clock_nets]
