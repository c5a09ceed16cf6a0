# The changed top: database, netlist and parasitics from the spliced DEF, and
# the checks of a finished stage

set eco_dir [file dirname [file normalize [info script]]]
source [file dirname [file dirname $eco_dir]]/flow/common/load.tcl
source $eco_dir/eco_procs.tcl

read_lef $::env(PART_LEF)
read_def $::env(RESULTS_DIR)/final.def
read_sdc $::env(SDC_FILE)
source $::platform_dir/setRC.tcl
set reports $::env(REPORTS_DIR)

check_placement -verbose
check_antennas -report_file $reports/eco.antenna.rpt
write_db $::env(RESULTS_DIR)/final.odb
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(RESULTS_DIR)/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
