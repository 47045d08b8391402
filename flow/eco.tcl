# An ECO round on the routed database, with the parasitics of the last sign-off run.
read_db $::env(ECO_START)
source flow/setup.tcl
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route
global_connect

write_db $::env(ECO_RESULT)
