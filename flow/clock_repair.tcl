source flow/setup.tcl

# MACRO CLOCK PINS
foreach {iterm net} $::macro_clock_pins {
  $iterm connect $net
}
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
# The port delays follow the mean clock arrival at the registers, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
