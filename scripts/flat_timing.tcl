# Flat timing of the top with each partition's own netlist and parasitics inside

set name $::env(CHECK_NAME)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set clocks $::env(CLOCKS)
set stem $::env(REPORT_STEM)
set partitions {u_part0 u_part1 u_part2 u_part3}

# libraries of the corner; the register files have a typical view only
set process [dict get {slow SS fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[format $pattern $vt $process]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}

# netlists and parasitics
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bpu_top
foreach partition $partitions {
  if { [get_cells -quiet $partition] eq "" } {
    error "no partition $partition in the top netlist"
  }
}

# The SDC propagates the clocks only behind a built tree. Before the top has
# one, its clock net is a bare port net, and clocks stay ideal.
if { $clocks eq "propagated" } {
  set ::clock_tree_built 1
} elseif { $clocks ne "ideal" } {
  error "CLOCKS is $clocks, not ideal or propagated"
}
read_sdc $::env(SDC_FILE)
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PART_SPEF)
}

set results {}
proc result { verdict key text } {
  lappend ::results [format "%-4s %s  %s" $verdict $key $text]
}
if { $clocks eq "ideal" } {
  lappend results "note clocks ideal at the $corner corner in $mode: the top has no clock tree, so every register takes the port's edge"
} else {
  lappend results "note clocks propagated at the $corner corner in $mode, through the top's tree and each partition's"
}
lappend results "note top [file tail $::env(TOP_NETLIST)] and [file tail $::env(TOP_SPEF)], partitions [file tail $::env(PART_NETLIST)] and [file tail $::env(PART_SPEF)]"

# worst setup and hold over the die, and inside each partition
set data_pins [lmap pin [all_registers -data_pins] { get_full_name $pin }]
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stem.$check.rpt
  report_checks -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $stem.$check.endpoints.rpt

  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set key $name.flat_${check}_${corner}_${mode}_ps
  if { [llength $paths] == 0 } {
    result FAIL $key "no constrained path found"
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set text [format "%+.1f ps, worst endpoint %s" $slack $endpoint]
  if { $slack < 0 } {
    result FAIL $key $text
  } else {
    result PASS $key $text
  }

  # the same for the registers inside each partition
  set regional {}
  foreach partition $partitions {
    set ends [lsearch -all -inline -glob $data_pins $partition/*]
    set inside [find_timing_paths -path_delay $side -to [get_pins $ends] -group_path_count 1 -sort_by_slack]
    if { [llength $inside] } {
      lappend regional [format "%s %+.1f" $partition [get_property [lindex $inside 0] slack]]
    }
  }
  lappend results "note $check slack in the partitions at the $corner corner, $mode: [join $regional {, }]"
}

# Insertion delay and skew of the core clock, from the clk port to every
# register and register file clock pin, through the partitions. Each pin's
# late arrival of the rising edge is taken.
if { $mode eq "func" } {
  set clock_file [open $stem.clock.txt w]
  if { $clocks eq "ideal" } {
    puts $clock_file "tree none"
  } else {
    set sinks [all_registers -edge_triggered -clock_pins -clock clk]
    set arrivals {}
    foreach pin $sinks {
      if { [string match ICG* [get_property [get_property $pin instance] ref_name]] } {
        continue
      }
      with_output_to_variable report { report_arrival -digits 3 $pin }
      if { ![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late] } {
        error "no rising clk arrival at [get_full_name $pin]"
      }
      lappend arrivals [list $late [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts $clock_file "tree built"
    puts $clock_file "sinks [llength $arrivals]"
    puts $clock_file [format "insertion_ps %.1f %s" $latest $latest_pin]
    puts $clock_file [format "earliest_ps %.1f %s" $earliest $earliest_pin]
    puts $clock_file [format "skew_ps %.1f" [expr { $latest - $earliest }]]
    foreach partition $partitions {
      set inside [lsearch -all -inline -glob -index 1 $arrivals $partition/*]
      puts $clock_file [format "%s_ps %.1f %.1f" $partition [lindex $inside 0 0] [lindex $inside end 0]]
    }
  }
  close $clock_file
}

# Placement parasitics leave out the clock and constant nets, and a routed
# layout should leave out only the constants.
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if { [regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  lappend results "note $unannotated drivers without parasitics"
}

# Slack through the pins that a change in metal joins or loads (PIN_LIST, one
# pin a line), for its record: a pin that this netlist lacks is written as
# absent, one that no path crosses as unconstrained.
if { [info exists ::env(PIN_LIST)] } {
  set file [open $::env(PIN_LIST)]
  set pin_names [split [string trim [read $file]] \n]
  close $file
  set pin_file [open $stem.pins.txt w]
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      puts $pin_file "$pin_name absent absent"
      continue
    }
    set slacks {}
    foreach side {max min} {
      set value [get_property $pin slack_$side]
      lappend slacks [expr { $value eq "" || abs($value) > 1e6 ? "unconstrained" : [format %.1f $value] }]
    }
    puts $pin_file "$pin_name [join $slacks { }]"
  }
  close $pin_file
}

set summary [open $stem.results.txt w]
puts $summary [join $results "\n"]
close $summary
puts [join $results "\n"]
