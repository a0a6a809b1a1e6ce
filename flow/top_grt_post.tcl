# Constraints again over the global route
# The budgets' reference register is chosen by the constraints' helper over the
# parasitics in memory, so the stage's own estimate comes first.
set ::clock_tree_built 1
read_sdc $::env(ROV_SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew, capacitance and fanout, with the clock nets as the tree stage balanced them
source [file join [file dirname [info script]] top_clock_procs.tcl]
tree_nets_dont_touch 1
repair_design_helper
tree_nets_dont_touch 0
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup and hold at both corners, with the tree stage's limit of buffers
estimate_parasitics -global_routing
repair_timing_helper -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# The stage wrote its guides ahead of this hook
write_guides $::env(RESULTS_DIR)/route.guide

# Slack after repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {input_pin} -digits 1
report_checks -path_delay min -fields {input_pin} -digits 1
