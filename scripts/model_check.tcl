# The database is timed as the model was written: no input drivers, the SDC's output load,
# zero source latency.
set ::without_drivers 1
source [file join [file dirname [info script]] report_setup.tcl]
set_clock_latency -source 0 [all_clocks]

# The lane windows of the model equal the flat ones to 0.01 ps. Its clock-to-output delays come
# out short by about 0.7 ps per fF of the port net, since the table carries the block's own port
# wire as a lumped capacitance and loses the wire's resistance in front of the chip's load. On the
# clock tree database that was 2.8 ps at m_axis_tvalid (3.5 fF), so 3 ps covers port nets up to
# about 4 fF, well below the errors the check is for (25 ps from a stale output load).
set tolerance [setting MODEL_TOLERANCE_PS 3.0]
set model [setting MODEL_LIB ""]
set lanes {0 1 2 3}
require_file $model "timing model"

# MODEL
# The timing groups of every pin, read from the Liberty text. Any line inside a timing group
# that is not understood stops the check, as does a value that is not a number.
proc numbers {text what} {
  set values {}
  foreach value [split $text ,] {
    set value [string trim $value]
    if {![string is double -strict $value]} {
      error "unparsed value '$value' in $what"
    }
    lappend values $value
  }
  return $values
}

proc read_model {path} {
  set ::pin_capacitance {}
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*time_unit\s*:\s*"1ps"\s*;} $text]} {
    error "$path does not give its times in ps"
  }
  if {![regexp -line {^\s*capacitive_load_unit\s*\(1,\s*fF\)\s*;} $text]} {
    error "$path does not give its capacitances in fF"
  }
  set arcs {}
  set pin ""
  set pin_depth -1
  set depth 0
  set timing_depth -1
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    set where "$path line $number"
    if {$timing_depth < 0} {
      if {[regexp {^pin\("?([^")]+)"?\)\s*\{$} $line -> name]} {
        set pin $name
        set pin_depth $depth
      } elseif {$pin ne "" && $depth == $pin_depth + 1 && [regexp {^capacitance\s*:\s*([^;]*);$} $line -> value]} {
        dict set ::pin_capacitance $pin [numbers $value $where]
      } elseif {[regexp {^timing\(\)\s*\{$} $line]} {
        if {$pin eq ""} {
          error "timing group outside a pin at $where"
        }
        set timing_depth $depth
        set group [dict create pin $pin related "" type "" tables {}]
      }
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth <= $pin_depth} {
        set pin ""
        set pin_depth -1
      }
      continue
    }

    # TIMING GROUP
    if {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $line -> related]} {
      dict set group related $related
    } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
      dict set group type $type
    } elseif {[regexp {^timing_sense\s*:\s*\w+\s*;$} $line]} {
    } elseif {[regexp {^(\w+)\((\w+)\)\s*\{$} $line -> table template]} {
      set current [dict create template $template index {} values {}]
      set current_name $table
      incr depth
    } elseif {[regexp {^index_1\("([^"]*)"\)\s*;$} $line -> values]} {
      dict set current index [numbers $values $where]
    } elseif {[regexp {^values\("([^"]*)"\)\s*;$} $line -> values]} {
      dict set current values [numbers $values $where]
    } elseif {$line eq "\}"} {
      incr depth -1
      if {$depth == $timing_depth} {
        set timing_depth -1
        lappend arcs $group
      } else {
        dict set group tables $current_name $current
      }
    } else {
      error "unparsed line in a timing group at $where: $line"
    }
  }
  if {$depth != 0 || $timing_depth >= 0} {
    error "$path ends inside a group"
  }
  return $arcs
}

# The value of a constraint, or of a delay table at the load; linear between and beyond the
# index points, as OpenSTA does.
proc table_value {table load what} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {![llength $index]} {
    if {[llength $values] != 1} {
      error "$what has [llength $values] values and no index"
    }
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "$what has [llength $index] index points and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last} {incr point} {
    if {$load <= [lindex $index [expr {$point + 1}]]} {
      break
    }
  }
  lassign [lrange $index $point [expr {$point + 1}]] x0 x1
  lassign [lrange $values $point [expr {$point + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

if {[catch {read_model $model} arcs]} {
  puts "FAIL model: $arcs"
  exit 1
}

# {pin related type} -> group
set model_arcs {}
foreach arc $arcs {
  set key [list [dict get $arc pin] [dict get $arc related] [dict get $arc type]]
  if {[dict exists $model_arcs $key]} {
    fail "the model has two $key arcs"
  }
  dict set model_arcs $key $arc
}

# The load at which a top with this SDC times the model's outputs.
set file [open $root/constraints/func.sdc]
set sdc_text [read $file]
close $file
if {![regexp -line {^set_load ([0-9.]+) \[all_outputs\]$} $sdc_text -> output_load]} {
  fail "constraints/func.sdc gives no set_load on all outputs"
  set output_load 0.0
}

proc model_value {pin related type table load} {
  set key [list $pin $related $type]
  if {![dict exists $::model_arcs $key]} {
    return {}
  }
  set tables [dict get $::model_arcs $key tables]
  if {![dict exists $tables $table]} {
    return {}
  }
  return [table_value [dict get $tables $table] $load "$type $table of $pin"]
}

# Each row of the comparison: {group label pin related type table load}.
set rows {}

# LANE WINDOWS
# Each input gets a zero input delay at the rising edge of its clock, and the clock no
# uncertainty, since a model carries neither. A setup window is then the time from that edge to
# the capture edge less the slack, and a hold window the negative hold slack less the time to
# the edge that hold is checked against: the same rising edge for rising-edge flops, and the
# falling edge half a period earlier for the others.
set lane_ports {}
foreach lane $lanes {
  set clock [get_clocks -quiet rx_clk$lane]
  if {![llength $clock]} {
    fail "no clock rx_clk$lane"
    continue
  }
  set_clock_uncertainty 0.0 $clock
  set ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {string cat rx_data$lane {[} $bit {]}}]
  lappend ports rx_ctl$lane
  foreach name $ports {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      fail "no port $name"
      continue
    }
    set_input_delay -clock $clock 0.0 $port
    lappend lane_ports [list $lane $name]
    foreach check {setup hold} {
      foreach transition {rise fall} {
        foreach edge {rise fall} type [list ${check}_rising ${check}_falling] {
          lappend rows [list "lane $lane $check" "$name $transition at the $edge edge" \
            $name rx_clk$lane $type ${transition}_constraint 0.0]
        }
      }
    }
  }
}

# {group label} -> window in ps
proc lane_windows {} {
  set values {}
  foreach entry $::lane_ports {
    lassign $entry lane name
    set clock [get_clocks rx_clk$lane]
    lassign [$clock waveform] rise_time fall_time
    set period [$clock period]
    set offset [dict create rise,max $period fall,max [expr {$fall_time - $rise_time}] \
      rise,min 0.0 fall,min [expr {$fall_time - $rise_time - $period}]]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach transition {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${transition}_from [get_ports $name] -path_delay $side \
                       -group_path_count 100 -endpoint_path_count 1] {
          if {[get_name [$end target_clk]] ne "rx_clk$lane"} {
            fail "$name reaches [get_full_name [$end pin]], which [get_name [$end target_clk]] captures"
            continue
          }
          set edge [[$end target_clk_edge] transition]
          set edge [expr {$edge eq "^" || $edge eq "rise" ? "rise" : "fall"}]
          set slack [$end slack]
          if {![dict exists $worst $edge] || $slack < [dict get $worst $edge]} {
            dict set worst $edge $slack
          }
        }
        dict for {edge slack} $worst {
          set time [dict get $offset $edge,$side]
          dict set values [list "lane $lane $check" "$name $transition at the $edge edge"] \
            [ps [expr {$side eq "max" ? $time - $slack : -$time - $slack}]]
        }
      }
    }
  }
  return $values
}

# STREAM OUTPUTS
# The late arrival at the port from the rising edge of core_clk at its pin, over the paths from
# registers, against the model's delay at the SDC's load.
set outputs [get_ports -quiet -filter "direction == output" m_axis_*]
if {![llength $outputs]} {
  fail "no m_axis_* outputs"
}
if {![llength [get_clocks -quiet core_clk]]} {
  fail "no clock core_clk"
  set outputs {}
}
# A top adds the pin capacitance of the model, which stands for the block's own port wire, to
# its load.
foreach port $outputs {
  set name [get_name $port]
  if {![dict exists $pin_capacitance $name]} {
    fail "the model gives $name no capacitance"
    continue
  }
  set load [expr {$output_load + [dict get $pin_capacitance $name]}]
  foreach transition {rise fall} {
    lappend rows [list "m_axis clock to output" "$name $transition" $name core_clk rising_edge cell_$transition $load]
  }
}

proc output_delays {} {
  set values {}
  if {![llength $::outputs]} {
    return $values
  }
  set launch [lindex [[get_clocks core_clk] waveform] 0]
  set starts [all_registers -rise_clock core_clk -clock_pins]
  foreach transition {rise fall} {
    foreach end [find_timing_paths -from $starts -${transition}_to $::outputs -path_delay max \
                   -group_path_count [llength $::outputs] -endpoint_path_count 1] {
      dict set values [list "m_axis clock to output" "[get_full_name [$end pin]] $transition"] \
        [ps [expr {[[$end path] arrival] - $launch}]]
    }
  }
  return $values
}

# FLAT FIGURES
# write_timing_model sets the derates aside, so the model is held to the nominal figures. The
# derated ones show how far a top that cannot derate the model's checks stays from flat timing.
set derated [dict merge [lane_windows] [output_delays]]
unset_timing_derate
set nominal [dict merge [lane_windows] [output_delays]]

# {group {rows}} with each row {label model nominal derated}; a missing value stands as {}.
set groups {}
foreach row $rows {
  lassign $row group label pin related type table load
  set key [list $group $label]
  dict lappend groups $group [list $label [model_value $pin $related $type $table $load] \
    [expr {[dict exists $nominal $key] ? [dict get $nominal $key] : {}}] \
    [expr {[dict exists $derated $key] ? [dict get $derated $key] : {}}]]
}

# Every timing group of a checked pin must be matched, so that a stray arc shows too.
set checked {}
foreach row $rows {
  dict set checked [lindex $row 2] 1
}
dict for {key arc} $model_arcs {
  lassign $key pin related type
  if {![dict exists $checked $pin]} {
    continue
  }
  if {[string match m_axis_* $pin]} {
    set expected [list [list core_clk rising_edge]]
  } else {
    regexp {[0-9]+} $pin lane
    set expected [lmap type {setup_rising hold_rising setup_falling hold_falling} {list rx_clk$lane $type}]
  }
  if {[list $related $type] ni $expected} {
    fail "the model has a $type arc from $related to $pin, which the flat design does not"
  }
}

# REPORT
set lines [list "Timing model against the flat database at the $corner corner" "model $model" "database $odb" \
  "parasitics $parasitics_label, clocks propagated, no input drivers, output load $output_load fF" \
  [format "tolerance %.1f ps against the nominal figures. Times in ps" $tolerance]]
set verdicts {}
dict for {group entries} $groups {
  lappend lines "" [string toupper $group] [format "%-36s %9s %9s %9s %9s" arc model nominal difference derated]
  set worst 0.0
  set worst_label ""
  set missing 0
  set shift 0.0
  foreach entry $entries {
    lassign $entry label model_value flat_value derated_value
    if {$model_value eq "" || $flat_value eq "" || $derated_value eq ""} {
      incr missing
      set side [expr {$model_value eq "" ? "model" : "flat design"}]
      lappend lines [format "%-36s %9s %9s %9s %9s  missing in the %s" $label \
        [expr {$model_value eq "" ? "-" : [format %.2f $model_value]}] \
        [expr {$flat_value eq "" ? "-" : [format %.2f $flat_value]}] - - $side]
      fail "$group: $label is missing in the $side"
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    lappend lines [format "%-36s %9.2f %9.2f %9.2f %9.2f" $label $model_value $flat_value $difference $derated_value]
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_label $label
    }
    if {abs($derated_value - $flat_value) > abs($shift)} {
      set shift [expr {$derated_value - $flat_value}]
    }
  }
  set pass [expr {!$missing && abs($worst) <= $tolerance}]
  lappend verdicts [format "%s %s: %d arcs, %d missing, worst difference %+.2f ps (%s); the derates move the flat figures by up to %+.2f ps" \
    [expr {$pass ? "PASS" : "FAIL"}] $group [llength $entries] $missing $worst $worst_label $shift]
  if {!$pass && !$missing} {
    fail [format "%s: %s differs by %+.2f ps" $group $worst_label $worst]
  }
}

lappend lines "" {*}$verdicts
foreach failure [lsort -unique $failures] {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "FAIL [llength [lsort -unique $failures]] findings" : "PASS"}]
file mkdir $report_dir
set file [open [file join $report_dir model_check_$corner.txt] w]
puts $file [join $lines \n]
close $file

# One line at a time, since OpenROAD repeated pieces of a 50 kB puts in a redirected log.
foreach line $lines {
  puts $line
}
exit [expr {[llength $failures] ? 1 : 0}]
