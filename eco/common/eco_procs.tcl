# Queries and edits of a metal-only ECO on the released top

proc find_insts { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  return $found
}

proc find_one_inst { pattern } {
  set found [find_insts $pattern]
  if { [llength $found] != 1 } {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc is_buffer { inst } {
  string match BUFx* [[$inst getMaster] getName]
}

proc is_inverter { inst } {
  string match INVx* [[$inst getMaster] getName]
}

proc is_register { inst } {
  set master [$inst getMaster]
  expr { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] }
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_loads { net } {
  lmap iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set iterm
  }
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# the cell output or port behind a net, through buffers
proc source_of { net } {
  while { 1 } {
    set iterm [driver_iterm $net]
    if { $iterm eq "NULL" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] == 0 } {
        return ""
      }
      return [[lindex $bterms 0] getName]
    }
    set inst [$iterm getInst]
    if { ![is_buffer $inst] } {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The output net of the one gate of kind `master` whose inputs come, through
# buffers, from the QN pins of exactly these flops.
proc find_gate_of_flops { flops master } {
  set wanted [lsort [lmap flop $flops { string cat [$flop getName] /QN }]]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ${master}x* [[$inst getMaster] getName]] } {
      continue
    }
    set sources [lsort [lmap iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } { continue }
      source_of [$iterm getNet]
    }]]
    if { $sources eq $wanted } {
      lappend found [lindex [output_nets $inst] 0]
    }
  }
  if { [llength $found] != 1 } {
    error "expected one $master of [join $wanted {, }], found [llength $found]"
  }
  return [lindex $found 0]
}

# registers in the forward cone of a cell's outputs
proc cone_registers { inst } {
  set seen [dict create [$inst getName] 1]
  set registers {}
  set front [output_nets $inst]
  while { [llength $front] > 0 } {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      set name [$load getName]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      if { [is_register $load] } {
        lappend registers $name
      } else {
        lappend front {*}[output_nets $load]
      }
    }
  }
  return [lsort -unique $registers]
}

# Inputs of a cell that enter its function as a plain factor: an AND
# factor (the output is the input ANDed with the rest), or an OR term.
# Returns {and|or inverted} for such a pin, or nothing.
proc factor_input { master pin } {
  foreach {pattern kind pins inverted} {
    AND* and * 0  NAND* and * 1  OR* or * 0  NOR* or * 1
    OA21x* and B 0  OA211x* and {B C} 0  OA31x* and B1 0  OA221x* and C 0  OA331x* and C1 0
    OAI21x* and B 1  OAI211x* and {B C} 1  OAI31x* and B 1  OAI221x* and C 1  OAI331x* and C1 1
    AO21x* or B 0  AO211x* or {B C} 0  AO31x* or B 0  AO221x* or C 0  AO331x* or C 0
    AOI21x* or B 1  AOI211x* or {B C} 1  AOI31x* or B 1  AOI221x* or C 1  AOI331x* or C 1
  } {
    if { [string match $pattern $master] && ($pins eq "*" || $pin in $pins) } {
      return [list $kind $inverted]
    }
  }
  return {}
}

# The loads of a signal that reach the given registers, followed through
# buffers, inverters and gates that take it as a plain factor, each with its
# polarity: 1 where the signal is high to write (it can be gated by an AND
# with the bit's complement), 0 where it is low to write (gated by an OR with
# the bit). A load that reaches only those registers is returned as
# {pin polarity}. One that reaches them and others as well, and takes the
# signal in no way that lets it be followed, stops the ECO, since gating it
# would change the others.
proc split_loads { net registers polarity } {
  set names [lmap inst $registers { $inst getName }]
  set moved {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set inside 0
    set outside 0
    foreach name [cone_registers $inst] {
      if { $name in $names } { incr inside } else { incr outside }
    }
    if { $inside == 0 } {
      continue
    }
    if { $outside == 0 } {
      lappend moved [list $iterm $polarity]
      continue
    }
    set master [[$inst getMaster] getName]
    set output [lindex [output_nets $inst] 0]
    if { [is_buffer $inst] } {
      lappend moved {*}[split_loads $output $registers $polarity]
      continue
    }
    if { [is_inverter $inst] } {
      lappend moved {*}[split_loads $output $registers [expr { 1 - $polarity }]]
      continue
    }
    set factor [factor_input $master [[$iterm getMTerm] getName]]
    if { [llength $factor] > 0 } {
      lassign $factor kind inverted
      if { ($kind eq "and" && $polarity == 1) || ($kind eq "or" && $polarity == 0) } {
        lappend moved {*}[split_loads $output $registers [expr { $inverted ? 1 - $polarity : $polarity }]]
        continue
      }
    }
    error "[pin_name $iterm] reaches [join $names {, }] and $outside other registers"
  }
  return $moved
}

# The net of an OR over the given address ports (through buffers, with at
# most one inner OR2), which is high when the word address is not 0.
proc find_address_decode { ports } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match OR*_* [[$inst getMaster] getName]] } {
      continue
    }
    set sources {}
    set plain 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } { continue }
      set source [source_of [$iterm getNet]]
      if { [string match cfg_addr* $source] } {
        lappend sources $source
        continue
      }
      set driver [driver_iterm [$iterm getNet]]
      if { $driver eq "NULL" || ![string match OR2x* [[[$driver getInst] getMaster] getName]] } {
        set plain 0
        break
      }
      foreach inner [[$driver getInst] getITerms] {
        if { [$inner isInputSignal] && [$inner getNet] ne "NULL" } {
          lappend sources [source_of [$inner getNet]]
        }
      }
    }
    if { $plain && [lsort $sources] eq [lsort $ports] } {
      lappend found [lindex [output_nets $inst] 0]
    }
  }
  if { [llength $found] != 1 } {
    error "expected one decode of [join $ports {, }], found [llength $found]"
  }
  return [lindex $found 0]
}

proc buffered_port_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [net_loads $net]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc inst_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc centroid { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    set x [expr { $x + $cx }]
    set y [expr { $y + $cy }]
  }
  list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# the nearest unused spare of a kind
proc take_spare { kind point } {
  global strip_spares used
  set best NULL
  set best_distance 0
  foreach inst $strip_spares {
    if { $inst in $used || ![string match ${kind}_* [[$inst getMaster] getName]] } {
      continue
    }
    set d [distance [inst_center $inst] $point]
    if { $best eq "NULL" || $d < $best_distance } {
      set best $inst
      set best_distance $d
    }
  }
  if { $best eq "NULL" } {
    error "no spare $kind left"
  }
  lappend used $best
  return $best
}

# Nets that follow a flop's output through buffers and inverters, with the
# wanted polarity (1: as the flop's stored value), the one whose driver is
# nearest the point.
proc nearest_polarity_net { flop pin polarity point } {
  set net [[$flop findITerm $pin] getNet]
  set start [expr { $pin eq "QN" ? 0 : 1 }]
  set front [list [list $net $start]]
  set best NULL
  set best_distance 0
  while { [llength $front] > 0 } {
    lassign [lindex $front end] net value
    set front [lrange $front 0 end-1]
    if { $value == $polarity } {
      set d [distance [inst_center [[driver_iterm $net] getInst]] $point]
      if { $best eq "NULL" || $d < $best_distance } {
        set best $net
        set best_distance $d
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend front [list [[$inst findITerm Y] getNet] $value]
      } elseif { [is_inverter $inst] } {
        lappend front [list [[$inst findITerm Y] getNet] [expr { 1 - $value }]]
      }
    }
  }
  return $best
}

# the clock port behind a register's clock pin, through the tree and gates
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set iterm [driver_iterm $net]
    if { $iterm eq "NULL" } {
      return ""
    }
    set driver [$iterm getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# The nearest scan flop of the clk chain whose QN net feeds the scan input of
# another clk flop, and that flop: the new flop goes between them.
proc scan_neighbour { point } {
  set best {}
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set next NULL
    foreach iterm [net_loads $net] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set next [$iterm getInst]
      }
    }
    if { $next eq "NULL" } {
      continue
    }
    set d [distance [inst_center $inst] $point]
    if { [llength $best] > 0 && $d >= $best_distance } {
      continue
    }
    if { [clock_root $inst] ne "clk" || [clock_root $next] ne "clk" } {
      continue
    }
    set best [list $inst $next]
    set best_distance $d
  }
  if { [llength $best] == 0 } {
    error "no clk scan neighbour found"
  }
  return $best
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Spare cells and their tie nets are dont_touch: the flags are lifted for
# the edit and set again after it.
proc rewire { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch false
  if { $old ne "NULL" } {
    set held_net [$old isDoNotTouch]
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch $held_net
  }
  set held_new [$net isDoNotTouch]
  $net setDoNotTouch false
  $iterm connect $net
  $net setDoNotTouch $held_new
  $inst setDoNotTouch $held_inst
}

# an input onto its own group's tie-high net
proc tie_high { inst pin } {
  regexp {^(spare_[a-z]+_g[0-9]+)_} [$inst getName] -> group
  set net [[ord::get_db_block] findNet ${group}_tie_high]
  if { $net eq "NULL" } {
    error "no tie-high net for [$inst getName]"
  }
  rewire $inst $pin $net
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst setup and hold slack of the paths through each pin, over both
# corners. A pin that no path crosses reads as unconstrained.
proc write_pin_slack { file_name iterms } {
  set file [open $file_name w]
  puts $file [format "%-60s %10s %10s" pin setup_ps hold_ps]
  foreach iterm $iterms {
    set name [pin_name $iterm]
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $file [format "%-60s %10s %10s" $name [slack_ps $setup] [slack_ps $hold]]
  }
  close $file
}

proc slack_ps { value } {
  if { $value eq "" || abs($value) > 1e6 } {
    return unconstrained
  }
  format %.1f [expr { $value }]
}

proc write_pin_list { file_name iterms } {
  set file [open $file_name w]
  foreach iterm $iterms {
    puts $file [pin_name $iterm]
  }
  close $file
}

# Pins of every net, to find the nets that the edits change
proc net_pins { net } {
  lsort [concat [lmap iterm [$net getITerms] { pin_name $iterm }] [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc snapshot_nets {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# highest routing level that a net's wire reaches (0 without a wire)
proc wire_top_level { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set top 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if { $level > $top } {
      set top $level
    }
  }
  return $top
}

# Nets whose pins changed. A net whose wires stay at or below the ECO's top
# layer loses them and is routed anew. One with wires above keeps them, so
# that the layers above stay as they were: the wires that served only the
# pins it lost are trimmed off (trims), and its new pins get a branch from
# its own wire (branches). Returns the names routed anew, the branches as
# {net old_pin new_pins} and the trims as {net lost_pins}.
proc release_changed_nets { top_level } {
  global net_snapshot
  set changed {}
  set branches {}
  set trims {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    if { ![dict exists $net_snapshot $name] } {
      lappend changed $name
      continue
    }
    set old_pins [dict get $net_snapshot $name]
    if { $old_pins eq $pins } {
      continue
    }
    if { [wire_top_level $net] > $top_level } {
      set gained [lmap pin $pins { if { $pin in $old_pins } { continue }; set pin }]
      set lost [lmap pin $old_pins { if { $pin in $pins } { continue }; set pin }]
      if { [llength $lost] > 0 } {
        lappend trims [list $name $lost]
      }
      if { [llength $gained] > 0 } {
        set kept [lmap pin $old_pins { if { $pin in $lost } { continue }; set pin }]
        lappend branches [list $name [nearest_old_pin $net $kept $gained] $gained]
      }
      continue
    }
    lappend changed $name
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return [list $changed $branches $trims]
}

# Pin shapes of a net's pins, old and new, for the trim: one line a pin,
# KEEP or DROP, the layer and the bounding box of its shapes on that layer
proc write_trim_pins { file_name trims } {
  set block [ord::get_db_block]
  set file [open $file_name w]
  foreach trim $trims {
    lassign $trim name lost
    set net [$block findNet $name]
    set pins [concat [lmap iterm [$net getITerms] { list KEEP $iterm }] [lmap pin $lost { list DROP [iterm_by_name $pin] }]]
    foreach entry $pins {
      lassign $entry use iterm
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
            continue
          }
          set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          [[$iterm getInst] getTransform] apply $rect
          puts $file "$name $use [pin_name $iterm] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $file "$name KEEP [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $file
}

proc iterm_by_name { name } {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr { $slash - 1 }]]]
  $inst findITerm [string range $name [expr { $slash + 1 }] end]
}

proc nearest_old_pin { net old_pins gained } {
  set point [centroid [lmap pin $gained { [iterm_by_name $pin] getInst }]]
  set best ""
  set best_distance 0
  foreach pin $old_pins {
    if { [string first / $pin] < 0 } {
      continue
    }
    set d [distance [inst_center [[iterm_by_name $pin] getInst]] $point]
    if { $best eq "" || $d < $best_distance } {
      set best $pin
      set best_distance $d
    }
  }
  return $best
}

# The input that ORs into a register's data, at the register or down the
# chain of OR terms behind it, with this load alone and wires no higher than
# the level: a new OR term can go in there.
proc or_input { iterm top_level } {
  set net [$iterm getNet]
  while { 1 } {
    if { [llength [$net getITerms]] == 2 && [wire_top_level $net] <= $top_level } {
      return $iterm
    }
    set driver [driver_iterm $net]
    set master [[[$driver getInst] getMaster] getName]
    set next ""
    foreach {pattern pin} {AO221x* C AO21x* B AO211x* C OA*x* "" OR*x* A} {
      if { [string match $pattern $master] } {
        set next $pin
        break
      }
    }
    if { $next eq "" } {
      error "no OR input with a single load at or below level $top_level behind [pin_name $iterm]"
    }
    set iterm [[$driver getInst] findITerm $next]
    set net [$iterm getNet]
  }
}

# Each used spare, its pins, and its distance to the logic that it joins:
# for each of its nets the nearest other cell (join), and the farthest (span)
proc write_spare_use { file_name insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $file_name w]
  puts $file [format "%-32s %-22s %8s %8s  %s" spare cell join_um span_um pins]
  foreach inst $insts {
    set center [inst_center $inst]
    set join 0
    set span 0
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      set nearest ""
      foreach other [$net getITerms] {
        if { [$other getInst] eq $inst || [string match spare_* [[$other getInst] getName]] } {
          continue
        }
        set d [distance [inst_center [$other getInst]] $center]
        if { $nearest eq "" || $d < $nearest } {
          set nearest $d
        }
        if { $d > $span } {
          set span $d
        }
      }
      if { $nearest ne "" && $nearest > $join } {
        set join $nearest
      }
    }
    puts $file [format "%-32s %-22s %8.1f %8.1f  %s" [$inst getName] [[$inst getMaster] getName] \
      [expr { double($join) / $dbu }] [expr { double($span) / $dbu }] [join $pins { }]]
  }
  close $file
}

# The edited database and the lists that the routing, splice and checks read:
# every net whose pins changed is routed anew, or gets a branch or a trim.
proc write_change { top_level touched_pins reports } {
  global used
  lassign [release_changed_nets $top_level] changed branches trims
  write_trim_pins $::env(RESULTS_DIR)/eco.trim_pins.txt $trims
  set file [open $::env(RESULTS_DIR)/eco.trim_nets.txt w]
  foreach trim $trims {
    puts $file [join [concat [lindex $trim 0] [lindex $trim 1]] " "]
  }
  close $file
  set file [open $::env(RESULTS_DIR)/eco.branch_nets.txt w]
  foreach branch $branches {
    puts $file [join [concat [lrange $branch 0 1] [lindex $branch 2]] " "]
  }
  close $file
  write_spare_use $reports/eco.spares.rpt $used
  set spare_pins [concat {*}[lmap inst $used {
    lmap iterm [$inst getITerms] { if { [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] } { continue }; set iterm }
  }]]
  write_pin_list $::env(RESULTS_DIR)/eco.pins.txt [lsort -unique [concat $touched_pins $spare_pins]]
  set file [open $::env(RESULTS_DIR)/eco.changed_nets.txt w]
  puts $file [join [lsort $changed] \n]
  close $file
  puts "ECO: [llength $used] spares used, [llength $changed] nets to route, [llength $branches] to branch, [llength $trims] to trim"
  write_def $::env(RESULTS_DIR)/eco.connected.def
  write_db $::env(RESULTS_DIR)/eco.connected.odb
}
