# Placement repair at the slow corner on placement parasitics

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
load_stage 6_spares

# design rules, scan_en's buffer tree among them
estimate_parasitics -placement
repair_design
detailed_placement

# setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage
