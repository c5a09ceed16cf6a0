# Global route on M2 to M7, then repair at both corners on the routes'
# parasitics

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
source [file dirname [file normalize [info script]]]/reports.tcl
set ::clock_tree_built 1
load_stage 8_cts
stage_checks {clocked timed power_grid placement}

# Where an M5 track runs right over a register file's pin column, the router
# lands vias on the pins, and their M4 enclosure comes within the end-of-line
# and corner spacing of the macro's own M4 supply stripes (about 740 markers
# at the two base macros that face the middle gap). M5 is closed over each
# pin column, so every pin is reached along M4.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $register_files } {
    continue
  }
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    set x_min [expr { min($x_min, [$box xMin]) }]
    set x_max [expr { max($x_max, [$box xMax]) }]
    set y_min [expr { min($y_min, [$box yMin]) }]
    set y_max [expr { max($y_max, [$box yMax]) }]
  }
  set margin [ord::microns_to_dbu $pin_column_margin]
  odb::dbObstruction_create $block $m5 [expr { $x_min - $margin }] $y_min [expr { $x_max + $margin }] $y_max
}

set reports $::env(REPORTS_DIR)/$::env(STAGE)
global_route -congestion_report_file $reports.congestion.rpt -verbose

# timing on the routes as they stand
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The routes took the north row's clock wires up the channel on other layers
# than the estimate did, so the partition leaves are sized again on the
# routes' parasitics, against the latest pin. Each size is routed before it
# is timed.
set leaves [partition_leaves]
set aim [tcl::mathfunc::max {*}[lmap {leaf iterm} $leaves { arrival [partition_pin $iterm] }]]
global_route -start_incremental
foreach {leaf iterm} $leaves {
  size_leaf $leaf $iterm $aim {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  }
  puts [format "%s: %s, clock at %.1f ps" [partition_pin $iterm] [[$leaf getMaster] getName] \
    [arrival [partition_pin $iterm]]]
}

# repair, and the routes of what it changed
repair_design
repair_timing -setup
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
