# Placed top: timing at the slow corner, strip utilisation, congestion

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
load_stage 7_place
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)/7_place

# Timing
report_worst_slack -max -digits 1 > $reports.wns.rpt
report_tns -max -digits 1 > $reports.tns.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 \
  > $reports.endpoints.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports.electrical.rpt

# Strip utilisation: cell area over the area of the rows, which lie in the
# strip alone
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getName] eq $tap_master } {
    continue
  }
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  incr cell_count
}
set summary [open $reports.utilisation.rpt w]
puts $summary [format "strip cells %d, cell area %.1f um2, row area %.1f um2, utilisation %.1f%%" \
  $cell_count $cell_area $row_area [expr { 100.0 * $cell_area / $row_area }]]
close $summary
report_design_area

# Congestion from a global route of the placement
global_route -congestion_report_file $reports.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports.grt_wns.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports.grt_endpoints.rpt
