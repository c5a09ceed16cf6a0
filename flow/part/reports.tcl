# Reports of the stages after the clock tree

# worst setup and hold paths at each corner, and the totals
proc report_corners { stem } {
  foreach corner $::corners {
    foreach {side check} {max setup min hold} {
      report_checks -path_delay $side -scenes $corner -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $stem.$check.$corner.rpt
      puts "$corner $check:"
      report_checks -path_delay $side -scenes $corner -format slack_only
    }
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.limits.rpt
  report_design_area
}

# Insertion delay and skew at each corner: the registers' latencies, midway
# between early and late, and those of the register files' clock pins
proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp "\\($::clock_port \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

proc report_clock_tree { file } {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if { $cell ni $::register_files && ![string match ICG* $cell] } {
      lappend registers $pin
    }
  }
  set macro_pins {}
  foreach macro $::register_files {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro"]] {
      if { [get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] } {
        lappend macro_pins $pin
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-8s %-14s %6s %8s %8s %8s %8s" corner sinks pins min mean max spread]
  foreach corner $::corners {
    foreach {group pins} [list registers $registers "register files" $macro_pins] {
      set times [lmap pin $pins { clock_arrival $pin $corner }]
      set times [lsort -real $times]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      puts $out [format "%-8s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $times] \
        [lindex $times 0] $mean [lindex $times end] [expr { [lindex $times end] - [lindex $times 0] }]]
    }
  }
  close $out
  puts [exec cat $file]
}
