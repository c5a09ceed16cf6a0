# Global route on M2 to M6, then repair at both corners on the routes'
# parasitics

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
source [file dirname [file normalize [info script]]]/reports.tcl
set ::clock_tree_built 1
load_stage 8_cts

set reports $::env(REPORTS_DIR)/$::env(STAGE)
global_route -congestion_report_file $reports.congestion.rpt -verbose

# timing on the routes as they stand
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair, and the routes of what it changed
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_tree $reports.clock.rpt
report_corners $reports
save_stage
