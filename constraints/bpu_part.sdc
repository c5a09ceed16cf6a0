# Erice-BPU partition, modes func and shift (ps, fF)

set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
  error "bpu_part.sdc: unknown mode $timing_mode"
}

# Clock
set core_period 1176
if {$timing_mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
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
set_load 12 [all_outputs]

# Port budgets by mode
if {$timing_mode eq "func"} {
  set registered_input 300
  set reset_input 450
  set end_slot_input 845
  set tap_input 550
  # The loop budget counts the setup uncertainty once, at the fold register,
  # so it is taken off the match outputs' external delay here.
  set match_output [expr {$core_period - 525 - 35}]
  set registered_output [expr {$core_period - 300}]
} else {
  set registered_input 2000
  set reset_input 2000
  set tap_input 2000
  set end_slot_input 2000
  set match_output 2000
  set registered_output 2000
}
set scan_budget [expr {0.4 * $core_period}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Synchronised reset
set_input_delay {*}$core -max $reset_input [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Request, S1 and S2
set request_inputs [get_ports {s1_valid s1_thread s1_idx_hash s1_tag_hash s1_slot_valid s1_slot_offset s2_id}]
set_input_delay {*}$core -max $registered_input $request_inputs
set_input_delay {*}$core -min 0 $request_inputs

# History taps pass the top's thread select after its history registers, and
# only feed the fold candidates, which S1 has time for.
set_input_delay {*}$core -max $tap_input [get_ports {s1_taps fs_taps}]
set_input_delay {*}$core -min 0 [get_ports {s1_taps fs_taps}]

# S2 loop
set_output_delay {*}$core -max $match_output [get_ports {match_hit match_dir}]
set_output_delay {*}$core -min 0 [get_ports {match_hit match_dir}]
set_input_delay {*}$core -max $end_slot_input [get_ports s2_end]
set_input_delay {*}$core -min 0 [get_ports s2_end]

# Provider details, S3
set provider_outputs [get_ports {prov_hit prov_table prov_way prov_ctr prov_u alt_hit alt_dir}]
set_output_delay {*}$core -max $registered_output $provider_outputs
set_output_delay {*}$core -min 0 $provider_outputs

# Update path
set update_inputs [get_ports {ck_rd_valid ck_rd_flush ck_rd_id up_idx_hash up_tag_hash up_slot_offset wr_*}]
set_input_delay {*}$core -max $registered_input $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max $registered_output [get_ports cand_valid]
set_output_delay {*}$core -min 0 [get_ports cand_valid]

# Flush shift
set flush_inputs [get_ports {fs_valid fs_thread fs_count fs_last}]
set_input_delay {*}$core -max $registered_input $flush_inputs
set_input_delay {*}$core -min 0 $flush_inputs

# Scan
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# History lengths
# hist_len is a tie-off at the top and never switches, so it gets a bound of
# one period from the port instead of a budget against the clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports hist_len]
# A constant input has no hold requirement.
set_false_path -hold -from [get_ports hist_len]
