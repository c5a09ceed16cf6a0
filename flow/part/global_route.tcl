# Global route on M2 to M6, then repair at both corners on the routes'
# parasitics

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
source [file dirname [file normalize [info script]]]/reports.tcl
set ::clock_tree_built 1
load_stage 8_cts

# M5 closed over the register files' pin columns: with the table row on the
# M4 pitch an M5 track ran along the way 0 files' pin edges, and 24 spacing
# markers stayed there after two detailed routes
source $flow_dir/common/pin_columns.tcl
puts "M5 closed over [close_pin_columns $register_files $pin_column_margin] pin columns"

set reports $::env(REPORTS_DIR)/$::env(STAGE)
global_route -congestion_report_file $reports.congestion.rpt -verbose

# timing on the routes as they stand
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair, and the routes of what it changed
global_route -start_incremental

# The register files' lead, set at the fast corner by the clock tree stage,
# came out at 45 to 75 ps at the slow corner, which set the flat skew. Each
# register file is therefore delayed behind buffers of its own until its
# clock at the slow corner, on the global routes, lies within half a buffer
# of the registers' mean less macro_clock_lead_slow.
set slow_times [lmap pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if { $cell in $register_files || [string match ICG* $cell] } {
    continue
  }
  clock_arrival $pin slow
}]
set slow_target [expr { [tcl::mathop::+ {*}$slow_times] / [llength $slow_times] - $macro_clock_lead_slow }]
puts [format "register files aimed at %.1f ps at the slow corner" $slow_target]
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $register_files } {
    continue
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock_pin $iterm
    }
  }
  if { $clock_pin eq "" } {
    error "no clock pin on [$inst getName]"
  }
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  set pin [$inst getName]/[[$clock_pin getMTerm] getName]
  set delays 0
  while { $delays < $macro_delay_limit } {
    set before [clock_arrival $pin slow]
    set input [$buffer findITerm A]
    set source [$input getNet]
    set delay [odb::dbInst_create $block [$db findMaster $macro_delay_buffer] [$buffer getName]_delay_$delays]
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block [$buffer getName]_delay_${delays}_net]
    $delay_net setSigType CLOCK
    $input disconnect
    $input connect $delay_net
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $delay_net
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
    set after [clock_arrival $pin slow]

    # one buffer too far goes back out
    if { abs($after - $slow_target) >= abs($before - $slow_target) } {
      $input disconnect
      $input connect $source
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      global_route -end_incremental
      global_route -start_incremental
      estimate_parasitics -global_routing
      break
    }
    incr delays
  }

  # A delay buffer moves a file by about 25 ps, which left files up to 12 ps
  # ahead of the aim, and the earliest of them set the flat skew. The file's
  # own leaf then takes the clock buffer size that comes closest.
  set best [[$buffer getMaster] getName]
  set best_error [expr { abs([clock_arrival $pin slow] - $slow_target) }]
  foreach size $clock_buffers {
    $buffer swapMaster [$db findMaster $size]
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
    set error [expr { abs([clock_arrival $pin slow] - $slow_target) }]
    if { $error < $best_error } {
      set best $size
      set best_error $error
    }
  }
  $buffer swapMaster [$db findMaster $best]
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
  puts [format "%s: %d delay buffers, leaf %s, clock at %.1f ps at the slow corner" [$inst getName] $delays \
    $best [clock_arrival $pin slow]]
}

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_tree $reports.clock.rpt
report_corners $reports
save_stage
