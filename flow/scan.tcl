# SCAN FLOPS
# Every flop except those of the reset synchronizers becomes its scan twin, with the shift
# enable on scan_en. The shift inputs stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set twins {DFFHQN SDFH DFFLQN SDFL}
set swapped 0

foreach inst [$block getInsts] {
  if {[regexp {(^|/|\.)u_(core_|cfg_)?reset/} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN)(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} {
    continue
  }
  set twin [$db findMaster "[dict get $twins $kind]$suffix"]
  if {$twin eq "NULL"} {
    utl::error FLW 101 "no scan twin for $master"
  }

  # The scan twin has two more pins, so the flop is rebuilt under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 102 "$swapped flops swapped for scan flops"
