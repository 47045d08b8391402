# The stage's own constraints are those of synthesis, so the current ones are read again.
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set report_stem $::env(REPORTS_DIR)/3_placed
set setup_margin 20.0
set slvt_limit 0.24

# WIRE MODELS
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/setup.tcl
estimate_parasitics -placement

# Timing and the SLVT share at the slow corner, to the log and to one report file.
proc report_placed {stage report} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0
  set slvt_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight]}]
    incr cells
    incr area $cell_area
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
      incr slvt_area $cell_area
    }
  }
  set lines [list "stage $stage" [format "cells %d slvt %d slvt_pct %.1f slvt_area_pct %.1f" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {100.0 * $slvt_area / $area}]]]
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach group [linsert $groups end all] {
    set filter [expr {$group eq "all" ? {} : [list -path_group $group]}]
    set tns 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay max -scenes slow {*}$filter \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path_end slack]
      set tns [expr {$tns + $slack}]
      incr failing
    }
    set worst [lindex [find_timing_paths -path_delay max -scenes slow {*}$filter -sort_by_slack] 0]
    set worst [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
    lappend lines [format "group %-8s worst_ps %8s tns_ps %10.1f failing %d" $group $worst $tns $failing]
  }
  foreach line $lines {
    puts $line
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  return [expr {100.0 * $slvt / $cells}]
}

report_placed before ${report_stem}_before.txt
report_tns
report_wns
report_worst_slack -min

# THRESHOLD VOLTAGES
# Repair may use LVT and RVT only. Synthesis left more SLVT than the limit allows, so the SLVT
# cells with the most slack become LVT first, until the share is under the limit. Repair adds
# only LVT and RVT, so the share cannot rise again.
source flow/vt.tcl
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
limit_slvt $slvt_limit
estimate_parasitics -placement
report_placed swapped ${report_stem}_swapped.txt

# REPAIR
# Timing repair can leave a pin above the data net rules, so the design repair runs again last.
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_design -verbose

# LEGALIZATION
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set slvt_share [report_placed after ${report_stem}_after.txt]
if {$slvt_share > 25.0} {
  utl::error FLW 111 [format "SLVT share %.1f%% is over the 25%% limit" $slvt_share]
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# The worst 20 endpoints, from any startpoint and between registers only
set endpoints [open ${report_stem}_endpoints.txt w]
foreach {title from} [list "from any startpoint" {} "between registers" [list -from [all_registers -clock_pins]]] {
  puts $endpoints "worst endpoints $title"
  set path_ends [find_timing_paths -path_delay max -scenes slow {*}$from -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 19] {
    puts $endpoints [format "%8.1f  %-10s  %s  <-  %s" [get_property $path_end slack] \
      [get_name [get_property $path_end endpoint_clock]] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
  puts $endpoints ""
}
close $endpoints
report_checks -path_delay max -scenes slow -sort_by_slack -fields {capacitance slew fanout} \
  > ${report_stem}_worst_path.txt
report_cell_usage -file ${report_stem}_cells.txt
