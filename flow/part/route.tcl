# Detailed route along the global routes, and the antenna check

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
set ::clock_tree_built 1
load_stage 9_global_route

set reports $::env(REPORTS_DIR)/$::env(STAGE)
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# A few violations can stay at a register file's pin column after the first
# call. A second call goes on from its wires.
set report [open $reports.drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if { $violations > 0 } {
  puts "$violations violations after the first call, routing again"
  detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}

# The ASAP7 technology LEF has no antenna rules, so the check finds nothing
# and says so. The stage checks fail the stage on any violation it reports.
check_antennas -report_file $reports.antenna.rpt

save_stage
