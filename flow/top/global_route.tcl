# Global route on M2 to M7, then repair at both corners on the routes'
# parasitics

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
source [file dirname [file normalize [info script]]]/reports.tcl
set ::clock_tree_built 1
load_stage 8_cts
stage_checks {clocked timed power_grid placement}

# M5 closed over the register files' pin columns: about 740 markers at the two
# base macros that face the middle gap without it
source $flow_dir/common/pin_columns.tcl
puts "M5 closed over [close_pin_columns $register_files $pin_column_margin] pin columns"

set reports $::env(REPORTS_DIR)/$::env(STAGE)
global_route -congestion_report_file $reports.congestion.rpt -verbose

# timing on the routes as they stand
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The routes took the north row's clock wires up the channel on other layers
# than the estimate did, so the partition leaves are sized again on the
# routes' parasitics, against the latest pin, with the north row's pins
# north_clock_offset ps from the south row's. Each size is routed before it
# is timed.
set leaves [partition_leaves]
proc pin_offset { iterm } {
  return [expr { [north_pin $iterm] ? $::north_clock_offset : 0.0 }]
}
set aim [tcl::mathfunc::max {*}[lmap {leaf iterm} $leaves { expr { [arrival [partition_pin $iterm]] - [pin_offset $iterm] } }]]
global_route -start_incremental
foreach {leaf iterm} $leaves {
  size_leaf $leaf $iterm [expr { $aim + [pin_offset $iterm] }] {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  }
  puts [format "%s: %s, clock at %.1f ps" [partition_pin $iterm] [[$leaf getMaster] getName] \
    [arrival [partition_pin $iterm]]]
}

# repair, and the routes of what it changed
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
check_endpoints
report_top_clock $reports.clock.rpt
report_corners $reports
save_stage
