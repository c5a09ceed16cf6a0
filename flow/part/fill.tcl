# Fill, and timing on extracted parasitics ahead of the ECO round

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
source [file dirname [file normalize [info script]]]/reports.tcl
set ::clock_tree_built 1
load_stage 10_route

filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
save_stage

set reports $::env(REPORTS_DIR)/$::env(STAGE)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
report_clock_tree $reports.clock.rpt
report_corners $reports
