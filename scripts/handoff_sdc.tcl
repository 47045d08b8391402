source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# CONSTRAINTS
# The mode's file as sign-off reads it, on the built tree. Its port budgets then resolve to
# reference pins of this database, and write_sdc leaves plain commands only.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

puts "$mode constraints written to $::env(HANDOFF_SDC)"
