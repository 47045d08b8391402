# Runs under the flow, which sets the Liberty, extraction rules and result paths, for instance
# RC_ODB=<routed odb> RC_OUT=<folder> make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk run RUN_SCRIPT=scripts/rc_correlation.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require_file {path what} {
  if {![file isfile $path]} {
    fail "$what $path is missing"
  }
}

# INPUTS
foreach name {PLATFORM_DIR RCX_RULES RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set, so the script is not running under the flow"
  }
}
set odb [setting RC_ODB $::env(RESULTS_DIR)/6_final.odb]
set sdc [setting RC_SDC [file rootname $odb].sdc]
set out [setting RC_OUT $::env(REPORTS_DIR)/rc_correlation]
set corner [setting RC_CORNER slow]
set endpoint_count [setting RC_ENDPOINTS 100]
set lengths [setting RC_LENGTHS detailed]
set flow_settings [setting RC_SETUP_TCL ""]
set net_types [expr {[setting RC_CLOCK_NETS 0] ? {SIGNAL CLOCK} : {SIGNAL}}]
set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
set libraries_name [string toupper $corner]_LIB_FILES
if {![info exists ::env($libraries_name)] || ![llength $::env($libraries_name)]} {
  fail "the flow gives no $libraries_name for corner $corner"
}
require_file $odb database
require_file $sdc constraints
require_file $::env(RCX_RULES) "extraction rules"
require_file $platform_rc "platform layer RC"
foreach library $::env($libraries_name) {
  require_file $library Liberty
}
if {$flow_settings ne ""} {
  require_file $flow_settings "flow settings"
}
file mkdir $out

# DESIGN
# Only the corner under study is read, so every slack below is at that corner.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach library $::env($libraries_name) {
  read_liberty $library
}
read_db $odb
if {![grt::have_routes]} {
  fail "$odb holds no global routes"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# Extraction runs before any set_layer_rc, since that command also rewrites the layers of the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/extracted.spef
write_spef $spef

# LAYER COLUMNS
# Lengths of routing layers in um and vias per cut layer, from the list that the routers give by
# layer number.
set tech [ord::get_db_tech]
set layer_names {M1 M2 M3 M4 M5 M6 M7}
set columns {}
foreach name $layer_names {
  set layer [$tech findLayer $name]
  lappend columns $name [$layer getNumber] 0
  if {$name ne [lindex $layer_names end]} {
    set cut [$layer getUpperLayer]
    lappend columns [$cut getName] [$cut getNumber] 1
  }
}
set other_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $layer_names} {
    lappend other_layers [$layer getNumber]
  }
}

# ROUTED NETS
set nets_csv $out/nets.csv
set stream [open $nets_csv w]
set header {net type res_ohm cap_ground_ff cap_coupling_ff}
foreach prefix {dr gr} {
  foreach {name number is_cut} $columns {
    lappend header ${prefix}_$name
  }
}
puts $stream [join $header ,]
set written 0
set unrouted 0
set outside 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni $net_types} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set detailed [drt::route_layer_lengths $wire]
  set global [grt::route_layer_lengths $net]
  if {[tcl::mathop::+ 0 {*}[lmap number $other_layers {lindex $detailed $number}]]} {
    incr outside
    continue
  }
  set row [list "\"[string map {\" \"\"} [$net getName]]\"" [string tolower [$net getSigType]] \
    [$net getTotalResistance] [$net getTotalCapacitance] [$net getTotalCouplingCap]]
  foreach values [list $detailed $global] {
    foreach {name number is_cut} $columns {
      set value [lindex $values $number]
      lappend row [expr {$is_cut ? $value : [ord::dbu_to_microns $value]}]
    }
  }
  puts $stream [join $row ,]
  incr written
}
close $stream
puts "nets: $written written to $nets_csv, $unrouted without detailed routing, $outside with wire outside M1-M7 left out"
if {!$written} {
  fail "no routed nets of type [join $net_types { or }] in $odb"
}

# LAYER FIT
# The fit works in the units of the Liberty, which set_layer_rc takes too.
set fitted_rc $out/layer_rc.tcl
set fit_command [list python3 [file join [file dirname [info script]] rc_fit.py] $nets_csv --platform $platform_rc \
  --database $odb --lengths $lengths --out $fitted_rc --ohm-per-unit [sta::unit_scale resistance] \
  --ff-per-unit [expr {[sta::unit_scale capacitance] / 1e-15}]]
if {[catch {exec {*}$fit_command >@ stdout 2>@ stderr}]} {
  fail "the layer fit did not complete"
}

# EXTRACTED TIMING
# The endpoints are the worst ones on the extracted wires. Path ends are dropped by the next
# timing update, so only their pins are kept.
read_spef $spef
set endpoints {}
set endpoint_names {}
foreach end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [$end pin]]
  if {$name ni $endpoint_names && [llength $endpoints] < $endpoint_count} {
    lappend endpoints [$end pin]
    lappend endpoint_names $name
  }
}
if {![llength $endpoints]} {
  fail "no constrained setup endpoints"
}

proc slacks {pins} {
  set values [lmap pin $pins {get_property $pin slack_max}]
  foreach value $values {
    if {![string is double -strict $value]} {
      fail "endpoint slack $value is no number"
    }
  }
  return $values
}

set extracted_slacks [slacks $endpoints]

# GLOBAL ROUTE ESTIMATES
# The estimate deletes the extracted parasitics before it annotates its own.
proc estimated_slacks {rc_file pins} {
  uplevel #0 [list source $rc_file]
  if {$::flow_settings ne ""} {
    uplevel #0 [list source $::flow_settings]
  }
  estimate_parasitics -global_routing
  return [slacks $pins]
}

set platform_slacks [estimated_slacks $platform_rc $endpoints]
set fitted_slacks [estimated_slacks $fitted_rc $endpoints]

# PATH CORRELATION
set endpoints_csv $out/endpoints.csv
set stream [open $endpoints_csv w]
puts $stream "endpoint,slack_platform_ps,slack_fitted_ps,slack_extracted_ps"
foreach name $endpoint_names platform $platform_slacks fitted $fitted_slacks extracted $extracted_slacks {
  puts $stream "\"$name\",$platform,$fitted,$extracted"
}
close $stream

proc compare {estimated extracted} {
  set count [llength $estimated]
  set deltas [lmap a $estimated c $extracted {expr {$a - $c}}]
  set mean_a [expr {[tcl::mathop::+ {*}$estimated] / $count}]
  set mean_c [expr {[tcl::mathop::+ {*}$extracted] / $count}]
  set covariance 0.0
  set variance_a 0.0
  set variance_c 0.0
  foreach a $estimated c $extracted {
    set covariance [expr {$covariance + ($a - $mean_a) * ($c - $mean_c)}]
    set variance_a [expr {$variance_a + ($a - $mean_a) ** 2}]
    set variance_c [expr {$variance_c + ($c - $mean_c) ** 2}]
  }
  set correlation undefined
  if {$variance_a > 0 && $variance_c > 0} {
    set correlation [format %.4f [expr {$covariance / sqrt($variance_a * $variance_c)}]]
  }
  return [format "mean %6.1f ps, max %6.1f ps, correlation %s" \
    [expr {[tcl::mathop::+ {*}$deltas] / $count}] [tcl::mathfunc::max {*}$deltas] $correlation]
}

puts ""
puts "Setup slack at the $corner corner of the worst [llength $endpoints] endpoints on extracted wires ($endpoints_csv)"
puts [format "worst slack: platform estimate %.1f ps, fitted estimate %.1f ps, extracted %.1f ps" \
  [tcl::mathfunc::min {*}$platform_slacks] [tcl::mathfunc::min {*}$fitted_slacks] [tcl::mathfunc::min {*}$extracted_slacks]]
puts "platform estimate - extracted: [compare $platform_slacks $extracted_slacks]"
puts "fitted estimate - extracted:   [compare $fitted_slacks $extracted_slacks]"
puts "PASS wire model correlation of $written nets and [llength $endpoints] endpoints"
