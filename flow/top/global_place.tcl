# Global placement, driven by timing and by room for routes

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
load_stage 4_pdn

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage
