# S2 loop across the hierarchy: partition match outputs to partition end-slot inputs

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
load_stage 7_place
estimate_parasitics -placement

# The partitions' timing views carry the inside of the loop: the arc from clk
# to match_* holds the macro read, tag compare and best match, and the setup
# check at s2_end holds the fold select up to the fold registers.
set reports $::env(REPORTS_DIR)/7_place
set partitions [lsort [lmap cell [get_cells -filter "ref_name == bpu_part" *] { get_full_name $cell }]]
set match [get_pins [lmap name $partitions { string cat $name /match_* }]]
set end_slot [get_pins [lmap name $partitions { string cat $name /s2_end* }]]

report_checks -path_delay max -from $match -to $end_slot -group_path_count 4 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports.loop_paths.rpt
report_checks -path_delay max -from $match -to $end_slot -group_path_count 100 \
  -endpoint_path_count 1 -format end -digits 1 > $reports.loop_endpoints.rpt

# Worst slack from each partition's match outputs to each partition's inputs
set table [open $reports.loop_matrix.rpt w]
puts $table [format "%-10s %s" "from \\ to" [join [lmap name $partitions { format %10s $name }] ""]]
foreach source $partitions {
  set line [format "%-10s" $source]
  foreach target $partitions {
    set paths [find_timing_paths -path_delay max \
      -from [get_pins $source/match_*] -to [get_pins $target/s2_end*] -group_path_count 1]
    if { [llength $paths] == 0 } {
      append line [format "%10s" "-"]
    } else {
      append line [format "%10.1f" [get_property [lindex $paths 0] slack]]
    }
  }
  puts $table $line
}
close $table

# netlist and placement parasitics, for flat timing with the partitions' own
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/7_place.spef
write_verilog -remove_cells [list $tap_master] $::env(RESULTS_DIR)/7_place.v
