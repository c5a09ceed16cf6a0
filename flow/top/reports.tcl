# Reports of the top's stages after the clock tree: the partition's timing
# tables, and the clock arrivals at the top's own sinks and at the partitions

source [file dirname [file dirname [file normalize [info script]]]]/part/reports.tcl

# clock pins of the core clock by kind: top registers, top register files,
# partitions
proc clock_sinks {} {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $::clock_port] {
    set cell [get_property [$pin instance] ref_name]
    if { $cell ni $::register_files && $cell ne "bpu_part" && ![string match ICG* $cell] } {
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
  set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == bpu_part"] -filter "name == $::clock_port"]
  return [list registers $registers "register files" $macro_pins partitions $partition_pins]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Arrivals midway between early and late, and each partition pin on a line
# of its own
proc report_top_clock { file } {
  set out [open $file w]
  puts $out [format "%-8s %-14s %6s %8s %8s %8s %8s" corner sinks pins min mean max spread]
  foreach corner $::corners {
    dict for {group pins} [clock_sinks] {
      set times [lsort -real [lmap pin $pins { clock_arrival $pin $corner }]]
      puts $out [format "%-8s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $times] \
        [lindex $times 0] [mean $times] [lindex $times end] [expr { [lindex $times end] - [lindex $times 0] }]]
    }
    foreach pin [dict get [clock_sinks] partitions] {
      puts $out [format "%-8s %-14s %6s %8s %8.1f" $corner [get_full_name $pin] "" "" [clock_arrival $pin $corner]]
    }
  }
  close $out
  puts [exec cat $file]
}

# Once the port budgets take a reference pin, the timer counts every input
# port that drives nothing as an unconstrained endpoint (STA-9764), and the
# stage checks' own timing check counts it as an untimed end. The stage names
# its checks without that one, and this check fails the stage on any other
# unconstrained endpoint and reports in its place.
proc stage_checks { checks } {
  check_run [lsearch -all -inline -not $checks timed]
}

proc check_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set listed 0
  set count 0
  set unused {}
  foreach line [split $text "\n"] {
    if { [regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count] } {
      set listed 1
    } elseif { $listed && [regexp {^\s+(\S+)$} $line -> name] } {
      set bterm [[ord::get_db_block] findBTerm $name]
      if { $bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"
           || [llength [[$bterm getNet] getITerms]] > 0 } {
        error "unconstrained endpoint $name"
      }
      lappend unused $name
    } else {
      set listed 0
    }
  }
  if { [llength $unused] != $count } {
    error "check_setup names [llength $unused] of its $count unconstrained endpoints"
  }
  set text "every endpoint constrained but [llength $unused] inputs that drive nothing: [join $unused { }]"
  puts $text
  check_run -note [list timed pass $text]
}

# Partition leaves: each partition clock pin's driver, sized to the size whose
# arrival at the slow corner comes closest to the aim. The parasitics are
# renewed by the given script after each change.
proc arrival { pin } {
  return [clock_arrival [get_pins $pin] slow]
}

proc partition_pin { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# a north row pin stands more than 1 um above the lowest partition pin
proc north_pin { iterm } {
  set lowest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "bpu_part" } {
      set y [lindex [[$inst findITerm $::clock_port] getAvgXY] 2]
      if { $lowest eq "" || $y < $lowest } {
        set lowest $y
      }
    }
  }
  return [expr { [lindex [$iterm getAvgXY] 2] > $lowest + [ord::microns_to_dbu 1.0] }]
}

proc partition_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "bpu_part" } {
      set iterm [$inst findITerm $::clock_port]
      lappend leaves [[[$iterm getNet] getFirstOutput] getInst] $iterm
    }
  }
  return $leaves
}

proc size_leaf { leaf iterm aim refresh } {
  set best [[$leaf getMaster] getName]
  set best_error [expr { [arrival [partition_pin $iterm]] - $aim }]
  foreach size $::partition_leaf_buffers {
    $leaf swapMaster [[ord::get_db] findMaster $size]
    uplevel #0 $refresh
    set error [expr { [arrival [partition_pin $iterm]] - $aim }]
    if { abs($error) < abs($best_error) } {
      set best $size
      set best_error $error
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best]
  uplevel #0 $refresh
  return $best_error
}
