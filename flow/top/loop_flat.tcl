# S2 loop timed flat: the top's placed netlist with every partition's placed
# netlist inside, each with its placement parasitics, so that the loop runs
# from register to register through both levels with the SDC's own derates.

source [file dirname [file dirname [file normalize [info script]]]]/common/platform.tcl

read_verilog $::env(PART_NETLIST)
read_verilog $::env(RESULTS_DIR)/7_place.v
link_design -hier $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
read_spef $::env(RESULTS_DIR)/7_place.spef
set partitions [lsort [lmap cell [get_cells -filter "ref_name =~ bpu_part*" *] { get_full_name $cell }]]
foreach name $partitions {
  read_spef -path $name $::env(PART_SPEF)
}

set reports $::env(REPORTS_DIR)/7_place
set match [get_pins [lmap name $partitions { string cat $name /match_* }]]
set end_slot [get_pins [lmap name $partitions { string cat $name /s2_end* }]]
report_checks -path_delay max -through $match -through $end_slot -group_path_count 2 \
  -format full_clock_expanded -fields {cap fanout} -digits 1 > $reports.loop_flat_paths.rpt

set table [open $reports.loop_flat_matrix.rpt w]
puts $table [format "%-10s %s" "from \\ to" [join [lmap name $partitions { format %10s $name }] ""]]
foreach source $partitions {
  set line [format "%-10s" $source]
  foreach target $partitions {
    set paths [find_timing_paths -path_delay max -through [get_pins $source/match_*] \
      -through [get_pins $target/s2_end*] -group_path_count 1]
    if { [llength $paths] == 0 } {
      append line [format "%10s" "-"]
    } else {
      append line [format "%10.1f" [get_property [lindex $paths 0] slack]]
    }
  }
  puts $table $line
}
close $table
