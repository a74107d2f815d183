# Repair on global routes

# The stock repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR, set by layout_run) and done here
# instead, for one option: laypnr's hold repair pads every end that meets the margin narrowly, unless it has
# -hold_missed_only. At global routing that padding put in 1,550 of 1,800 hold buffers for 145 ends that missed,
# and the repairs after detailed routing pad again on extracted wires.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Guides again, for the stage reports
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
