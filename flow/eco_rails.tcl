# RAILS ALONG MACRO EDGES
# Rows stop at the macros' row halo, and the last row's outer rail runs along the halo, where no
# strap comes down, so that rail is fed only from its ends. On run fifth_route the VSS
# rail under banks 5 and 6 dropped 18.1 mV at x 88.5 um, against at most 8 mV on the rails below
# it, with three clock buffers of about 20 uW each on it. Clock buffers in such a row are set two
# rows away from the macro and legalized with every other cell locked. The placer puts one back
# on its old site when no site is free nearer, so the moves that stand are reported after it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set rail_nets {}
set rail_insts {}

proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]] || ![clock_driver $inst]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach macro $macros {
    if {$centre < [$macro xMin] - $halo_x || $centre > [$macro xMax] + $halo_x} {
      continue
    }
    set below [expr {[$macro yMin] - $halo_y - [$box yMax]}]
    set above [expr {[$box yMin] - [$macro yMax] - $halo_y}]
    if {$below >= 0 && $below < $row_height} {
      set step [expr {-2 * $row_height}]
    } elseif {$above >= 0 && $above < $row_height} {
      set step [expr {2 * $row_height}]
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $step}]
    utl::info FLW 190 "[$inst getName] is set [expr {$step / 1000.0}] um off the row along a macro edge"
    lappend rail_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend rail_nets [$net getName]
      }
    }
    break
  }
}
set rail_nets [lsort -unique $rail_nets]
