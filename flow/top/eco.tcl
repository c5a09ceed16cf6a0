# ECO round on the routed top: timing repair at both corners on the
# sign-off command's own parasitics, incremental routing of the changed nets,
# fill, and the final database, netlist and parasitics

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
source [file dirname [file normalize [info script]]]/reports.tcl
source $flow_dir/common/eco.tcl
set ::clock_tree_built 1
load_stage 11_fill
stage_checks {clocked timed power_grid placement routed route_violations antennas}

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
}
set reports $::env(REPORTS_DIR)/$::env(STAGE)
report_corners $reports.before

# repair on the routed wires
remove_fillers
set before [eco_snapshot]
global_route -start_incremental
# Design rules are repaired only where the sign-off parasitics break a limit.
# With none broken, the repair still put buffers on nets over the partitions
# to sharpen their edges, which no limit asks for, and took 55 ps off a path
# into u_part2 (run 016).
set file [open $reports.before.limits.rpt]
set limits [read $file]
close $file
if { [string trim $limits] ne "" } {
  repair_design -max_wire_length $eco_max_wire_length
} else {
  puts "no design rule broken before the round: no design rule repair"
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_options
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin {*}$eco_repair_options \
  {*}$::env(HOLD_REPAIR_ARGS)
eco_legalise $before
set changes [eco_release_wires $before]
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports.antenna.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

set file [open $reports.changes.rpt w]
dict for {figure value} $changes {
  puts $file "$figure $value"
}
close $file
puts "ECO: $changes"

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
save_stage
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(RESULTS_DIR)/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
check_endpoints
report_top_clock $reports.clock.rpt
report_corners $reports
