source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The functional mode on the built tree, with no input drivers.
set ::clock_tree_built 1
set ::without_drivers 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# The output tables add the chip's load to the block's own port wires, so the arrivals behind
# them must be timed without the SDC's load. write_timing_model sets that load aside, but
# OpenSTA keeps it in the parasitics it has already reduced, which gave clock-to-output delays
# about 25 ps too long at 10 fF. The outputs are therefore unloaded before the SPEF is read.
set_load 0 [all_outputs]
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
# Each corner's library has a name of its own, so that a top can read both.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner a session, not '$corner'"
}
file mkdir $::env(VIEWS_DIR)
set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}

# SUPPLY PINS
# write_timing_model gives the supply ports as data inputs, which a top would see as undriven
# pins that the LEF does not have. They are rewritten as pg_pin groups at the corner's voltage.
set file [open $model]
set text [read $file]
close $file
if {![regexp -line {^([ \t]*)nom_voltage\s*:\s*([0-9.]+)\s*;$} $text line indent voltage]} {
  error "$model gives no nom_voltage"
}
set maps {}
foreach term [[ord::get_db_block] getBTerms] {
  set type [$term getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set pattern "\n(\[ \t\]*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set group "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $kind;\n\\1  voltage_name : \"$name\";\n\\1}"
  if {[regsub $pattern $text $group text] != 1} {
    error "$model has no plain pin $name to make a supply pin"
  }
  lappend maps "${indent}voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
set text [string map [list $line "$line\n[join $maps \n]"] $text]
set file [open $model w]
puts -nonewline $file $text
close $file
