# DESIGN REPAIR AFTER TIMING REPAIR
# The flow's repair after global routing sizes for timing last, which left 5 pins over the
# Liberty slew limit at sign-off in run second_route. The design repair runs once more on the
# global routes, and the nets it changes are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_design_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
