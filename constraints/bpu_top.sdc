# Erice-BPU top, modes func and shift (ps, fF)

set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
  error "bpu_top.sdc: unknown mode $timing_mode"
}

# Clocks
set core_period 1176
if {$timing_mode eq "shift"} {
  set core_period 10000
}
set port_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $port_period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files come with a typical view only, so their own delays
# carry twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Test mode
if {$timing_mode eq "shift"} {
  # Scan shift holds the enable high, which also opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets by mode
if {$timing_mode eq "func"} {
  set request_input 470
  set prediction_output 530
  set branch_unit 640
  set register_port 4000
} else {
  set request_input 2000
  set prediction_output 2000
  set branch_unit 2000
  set register_port 2000
}
set scan_share 0.2

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Fetch request and prediction
set_input_delay {*}$core -max $request_input [get_ports req_*]
set_input_delay {*}$core -min 0 [get_ports req_*]
set_output_delay {*}$core -max $prediction_output [get_ports pred_*]
set_output_delay {*}$core -min 0 [get_ports pred_*]

# Update and flush
set branch_inputs [get_ports {upd_valid upd_id upd_pc upd_slot_offset upd_slot_valid upd_taken fl_valid fl_id fl_slot fl_taken}]
set_input_delay {*}$core -max $branch_unit $branch_inputs
set_input_delay {*}$core -min 0 $branch_inputs
set_output_delay {*}$core -max $branch_unit [get_ports {upd_ready fl_ready}]
set_output_delay {*}$core -min 0 [get_ports {upd_ready fl_ready}]

# Register port
set_input_delay {*}$config -max $register_port [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$config -min 0 [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set_output_delay {*}$config -max $register_port [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$config -min 0 [get_ports {cfg_ack cfg_rdata}]

# Scan
# Chain 9 is the top's cfg_clk chain. The enable is timed against clk alone,
# and its paths into cfg_clk flops fall under the crossing bound.
set core_scan [get_ports {scan_en scan_in[8:0]}]
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports {scan_out[8:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[8:0]}]
set_input_delay {*}$config -max [expr {$scan_share * $port_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$config -max [expr {$scan_share * $port_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[9]}]

# Clock crossings
# clk and cfg_clk are asynchronous, and only the register port's
# synchronisers and the words that they qualify pass between them. A word
# must settle within one core period after the port's own budget, because its
# request or acknowledge takes two synchroniser edges before the word is used.
set crossing_bound [expr {$register_port + $core_period}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# rst_n and cfg_rst_n assert at any time and release through their reset
# synchronisers, next to the ports, so they get a bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Removal is the synchronisers' job, not the timer's.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
