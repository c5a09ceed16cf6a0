# Placement repair and timing with placement parasitics at the slow corner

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

# reports
set reports $::env(REPORTS_DIR)/$::env(STAGE)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports.timing.rpt
report_checks -path_delay max -through [get_ports {match_hit match_dir}] -digits 1 > $reports.loop_out.rpt
report_checks -path_delay max -from [get_ports s2_end] -digits 1 > $reports.loop_in.rpt
report_checks -path_delay max -to [get_pins u_checkpoint*/wdata_in*] -digits 1 > $reports.checkpoint.rpt
report_worst_slack -max
report_tns
report_design_area

global_connect
save_stage

# congestion, from a trial global route that is not saved
global_route -allow_congestion -verbose -congestion_report_file $reports.congestion.rpt
