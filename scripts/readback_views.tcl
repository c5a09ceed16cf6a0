# Read-back of one level's hand-off views at the slow corner

set name $::env(CHECK_NAME)
set level $::env(LEVEL)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(WORK_DIR)
set partitions {u_part0 u_part1 u_part2 u_part3}

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set ::env(CORNERS) slow
source $flow_dir/common/platform.tcl

set results {}
proc result { verdict key text } {
  lappend ::results [format "%-4s %s  %s" $verdict $key $text]
}

proc write_results {} {
  set file [open $::env(RESULTS_FILE) a]
  puts $file [join $::results "\n"]
  close $file
  puts [join $::results "\n"]
}

# worst path end of one side, or the empty string with no constrained path
proc worst_path { side } {
  return [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
}

proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set names {}
  set listed 0
  foreach line [split $text "\n"] {
    if { [regexp {unconstrained endpoints?} $line] } {
      set listed 1
    } elseif { $listed && [regexp {^\s+(\S+)$} $line -> pin] } {
      lappend names $pin
    } else {
      set listed 0
    }
  }
  return $names
}

proc add_budget { direction clock max_delay ports } {
  if { [llength $ports] == 0 } {
    return
  }
  set_${direction}_delay -clock $clock -max $max_delay $ports
  set_${direction}_delay -clock $clock -min 0 $ports
}

if { $::env(READBACK) eq "abstract" } {
  set lef $view_dir/$level.lef
  set liberty $view_dir/${level}_WC.lib
  read_lef $lef
  read_liberty $liberty
  set master [[ord::get_db] findMaster $level]
  if { $master eq "NULL" } {
    result FAIL $name.view_link "[file tail $lef] holds no macro $level"
    write_results
    exit
  }

  # signal pins of the abstract, by port
  set ports {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set port [$mterm getName]
    if { [regexp {^(.+)\[(\d+)\]$} $port -> port bit] } {
      dict lappend ports $port $bit
    } else {
      dict set ports $port {}
    }
    dict set directions $port [string tolower [$mterm getIoType]]
  }

  # one instance in a wrapper with every port brought out
  set wrapper ${level}_core
  set netlist $work_dir/$wrapper.v
  set file [open $netlist w]
  puts $file "module $wrapper ([join [dict keys $ports] {, }]);"
  dict for {port bits} $ports {
    set range ""
    if { [llength $bits] } {
      set bits [lsort -integer $bits]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    puts $file "  [dict get $directions $port] $range$port;"
  }
  puts $file "  $level u_core ([join [lmap port [dict keys $ports] { string cat . $port ( $port ) }] {, }]);"
  puts $file "endmodule"
  close $file

  read_verilog $netlist
  if { [catch { link_design $wrapper } message] } {
    result FAIL $name.view_link "$wrapper does not link: $message"
    write_results
    exit
  }
  set instance [[ord::get_db_block] findInst u_core]
  set pins 0
  set open {}
  foreach iterm [$instance getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] == 0 } {
      lappend open [[$iterm getMTerm] getName]
    }
  }
  set library_pins [llength [get_lib_pins -quiet */$level/*]]
  if { [llength $open] } {
    result FAIL $name.view_link "[llength $open] of $pins pins of $level not on a wrapper port: [lrange $open 0 9]"
  } else {
    result PASS $name.view_link "$wrapper links [file tail $lef] and [file tail $liberty], all $pins pins on wrapper ports"
  }
  lappend results "note $name: $library_pins ports and bus bits in the timing view, $pins signal pins in the abstract"

  # Core-level constraints, func mode. The view already holds the clock
  # tree, so the clocks stay ideal.
  set core_period 1176
  create_clock -name clk -period $core_period [get_ports clk]
  if { $level eq "bpu_top" } {
    set port_period 10000
    set register_port 4000
    set scan_share 0.2
    create_clock -name cfg_clk -period $port_period [get_ports cfg_clk]
    add_budget input clk 470 [get_ports req_*]
    add_budget output clk 530 [get_ports pred_*]
    add_budget input clk 640 [get_ports {upd_valid upd_id upd_pc upd_slot_offset upd_slot_valid upd_taken
                                         fl_valid fl_id fl_slot fl_taken}]
    add_budget output clk 640 [get_ports {upd_ready fl_ready}]
    add_budget input cfg_clk $register_port [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
    add_budget output cfg_clk $register_port [get_ports {cfg_ack cfg_rdata}]
    add_budget input clk [expr { $scan_share * $core_period }] [get_ports {scan_en scan_in[8:0]}]
    add_budget output clk [expr { $scan_share * $core_period }] [get_ports {scan_out[8:0]}]
    add_budget input cfg_clk [expr { $scan_share * $port_period }] [get_ports {scan_in[9]}]
    add_budget output cfg_clk [expr { $scan_share * $port_period }] [get_ports {scan_out[9]}]
    set crossing_bound [expr { $register_port + $core_period }]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
    # The resets are bound by one core period from the port. The zero input
    # delay is there because the timer counts an end that only a path delay
    # bound reaches as unconstrained.
    add_budget input clk 0 [get_ports {rst_n cfg_rst_n}]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
    set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
  } else {
    # The partition's budgets of the sign-off setup, func mode, without its
    # driver and load. Where two entries name a port, the first one listed
    # holds, so they are applied last to first.
    set entries {}
    set entry {}
    set inside 0
    set file [open $::env(PORT_BUDGETS)]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^\s*\[} $line] } {
        if { [dict size $entry] } {
          lappend entries $entry
        }
        set entry {}
        set inside [regexp {^\s*\[\[timing\.port\]\]} $line]
      } elseif { $inside && [regexp {^\s*(\w+)\s*=\s*\[(.*)\]\s*$} $line -> key value] } {
        dict set entry $key [string map {\" {} , { }} $value]
      }
    }
    close $file
    if { [dict size $entry] } {
      lappend entries $entry
    }
    foreach entry [lreverse $entries] {
      if { [dict exists $entry modes] && "func" ni [dict get $entry modes] } {
        continue
      }
      foreach direction {input output} {
        set matched [get_ports -quiet -filter "direction == $direction" [dict get $entry name]]
        if { [dict exists $entry ${direction}_ns] } {
          add_budget $direction clk [expr { 1000 * [lindex [dict get $entry ${direction}_ns] 1] }] $matched
        } elseif { [dict exists $entry ${direction}_pct] } {
          add_budget $direction clk [expr { $core_period * [lindex [dict get $entry ${direction}_pct] 1] / 100 }] $matched
        }
      }
    }
    # The history lengths are tie-offs at the top with no budget of their
    # own, so they get the whole period.
    add_budget input clk 0 [get_ports hist_len*]
  }
  write_sdc $work_dir/$wrapper.sdc

  set unconstrained [unconstrained_endpoints]
  set setup [worst_path max]
  set hold [worst_path min]
  report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $work_dir/$wrapper.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 > $work_dir/$wrapper.hold.rpt
  set key $name.view_timing
  if { $setup eq "" || $hold eq "" } {
    result FAIL $key "no constrained path through $level"
  } elseif { [llength $unconstrained] } {
    result FAIL $key "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  } else {
    result PASS $key [format "setup %+.1f ps, hold %+.1f ps at the slow corner, every endpoint constrained" \
      [get_property $setup slack] [get_property $hold slack]]
  }

} else {
  set netlist $view_dir/$level.v
  set spef $view_dir/${level}_WC.spef
  set constraints $view_dir/${level}_func.sdc
  if { $level eq "bpu_top" } {
    read_verilog $::env(PART_VIEW_DIR)/bpu_part.v
  }
  read_verilog $netlist
  link_design -hier $level
  if { $level eq "bpu_top" } {
    foreach partition $partitions {
      if { [get_cells -quiet $partition] eq "" } {
        error "no partition $partition in [file tail $netlist]"
      }
    }
  }
  set ::clock_tree_built 1
  read_sdc $constraints
  read_spef $spef
  if { $level eq "bpu_top" } {
    foreach partition $partitions {
      read_spef -path $partition $::env(PART_VIEW_DIR)/bpu_part_WC.spef
    }
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  puts $annotation
  if { [regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    lappend results "note $name: $unannotated drivers without parasitics"
  }

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $work_dir/$level.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $work_dir/$level.hold.rpt
  set setup [worst_path max]
  set hold [worst_path min]
  if { $hold ne "" } {
    lappend results [format "note %s: hold %+.1f ps at the slow corner in func mode" $name [get_property $hold slack]]
  }

  # the sign-off figure of the same corner and mode
  set figure setup_slack_func_SS_ns
  set file [open $::env(SIGNOFF_REPORT)]
  set report [read $file]
  close $file
  set key $name.netlist_setup_ps
  if { ![regexp "\"$figure\":\\s*(\[-0-9.eE+\]+)" $report -> signoff] } {
    result FAIL $key "no $figure in [file tail $::env(SIGNOFF_REPORT)]"
  } elseif { $setup eq "" } {
    result FAIL $key "no constrained path in [file tail $netlist]"
  } else {
    set signoff [expr { 1000 * $signoff }]
    set slack [get_property $setup slack]
    set difference [expr { $slack - $signoff }]
    set text [format "%+.1f ps here, %+.1f ps at sign-off, %+.1f ps apart, worst endpoint %s" \
      $slack $signoff $difference [get_full_name [get_property $setup endpoint]]]
    if { abs($difference) <= 10 } {
      result PASS $key $text
    } else {
      result FAIL $key $text
    }
  }
  lappend results "note $name: compared with $figure of $::env(SIGNOFF_REPORT), slow corner, func mode, propagated clocks"
}

write_results
