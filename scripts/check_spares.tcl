# Spare report of one routed level: its spare cells by kind and region, their
# share of the level's cells and area, and for each kind the largest distance
# from a logic cell to the nearest spare of that kind. It fails where the
# level lacks a planned kind, where a spare is not the kind that its name
# gives or has left its place, where one stands outside the level's logic
# regions or under a keep-out, where one of its inputs is no longer tied
# (a flop's clock pin: no longer on the clock), or where one of its outputs
# drives anything but the spares' own inputs that its group's tie cells tie.
#
# Spares are the cells whose names start with spare_; the plan (kinds, Vt,
# ties, keep-outs) is read from the level's layout settings.
#
# It fails too where a spare has been moved, resized or removed since the
# spare stage placed it, against the plan that the stage wrote (SPARE_PLAN).
#
# Environment: LEVEL (bpu_part or bpu_top), CHECK_NAME, DEF_FILE, SPARE_PLAN,
# PART_LEF (the top), PLATFORM_DIR, RESULTS_FILE, REPORT_FILE, and after a
# change in metal USED_SPARES, a file whose first column names the spares
# that the change wired: those must be wired, and are left out of the ties,
# loads and reach.

set project [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set name $::env(CHECK_NAME)
set settings_file $project/flow/[expr { $level eq "bpu_top" ? "top" : "part" }]/settings.tcl

# The settings that the plan needs, taken command by command from the level's
# settings file, without running the rest of it
set wanted {spare_group spare_vt spare_flops spare_clock_pin spare_tie_cells spare_tie_high
            macro_halo_x macro_halo_y clock_port table_macro_pattern spare_partition_master}
set text [read [open $settings_file]]
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if { ![info complete $command] } {
    continue
  }
  if { [regexp {^\s*set\s+(\w+)\s} $command -> variable] && $variable in $wanted } {
    eval $command
  }
  set command ""
}
foreach variable {spare_group spare_vt spare_flops spare_clock_pin spare_tie_cells spare_tie_high
                  macro_halo_x macro_halo_y clock_port} {
  if { ![info exists $variable] } {
    error "$settings_file sets no $variable"
  }
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if { $level eq "bpu_top" } {
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [format %.1f [expr { double($value) / $::dbu }]]
}

set results {}
proc result { passed key text } {
  lappend ::results "[expr { $passed ? "PASS" : "FAIL" }] $::name.$key  $text"
}
proc note { key text } {
  lappend ::results "note $::name.$key  $text"
}
proc figure { key value } {
  lappend ::results "figure $::name.$key $value"
}
proc first { items } {
  set shown [lrange $items 0 4]
  if { [llength $items] > 5 } {
    lappend shown "and [expr { [llength $items] - 5 }] more"
  }
  return [join $shown "; "]
}

# planned kinds, and the cells of each
set planned {}
foreach { kind count } $spare_group {
  lappend planned $kind
}
set tie_kinds [dict keys $spare_tie_cells]

set spares {}
set logic {}
set macros {}
set level_cells 0
set level_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    continue
  }
  set master_name [$master getName]
  if { [string match TAPCELL* $master_name] || [string match FILLER* $master_name]
       || [string match DECAP* $master_name] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr level_cells
  set level_area [expr { $level_area + $area }]
  if { [string match spare_* [$inst getName]] } {
    lappend spares $inst
    set spare_area [expr { $spare_area + $area }]
  } else {
    lappend logic $inst
  }
}

# spares that a change in metal wired
set used {}
if { [info exists ::env(USED_SPARES)] } {
  set file [open $::env(USED_SPARES)]
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lappend used [lindex $line 0]
  }
  close $file
  if { [llength $used] == 0 } {
    error "no used spare listed in $::env(USED_SPARES)"
  }
}

# Each spare's kind, from its name (spare_REGION_gNN_KIND_I), against its cell
set kind_of [dict create]
set wrong_cell {}
set unplaced {}
foreach inst $spares {
  set inst_name [$inst getName]
  if { ![regexp {^spare_\w+?_g\d+_(\w+)_\d+$} $inst_name -> kind] || $kind ni $planned } {
    lappend wrong_cell "$inst_name: no planned kind in its name"
    continue
  }
  dict set kind_of $inst $kind
  set master_name [[$inst getMaster] getName]
  if { $master_name ne "${kind}_ASAP7_75t_$spare_vt" } {
    lappend wrong_cell "$inst_name is $master_name"
  }
  if { [$inst getPlacementStatus] ni {LOCKED FIRM} } {
    lappend unplaced "$inst_name [$inst getPlacementStatus]"
  }
}

# against the spare stage's plan: name, cell, place, orientation
set plan_misses {}
set planned_cells 0
set file [open $::env(SPARE_PLAN)]
foreach line [split [string trim [read $file]] "\n"] {
  if { [llength $line] != 5 || ![string is integer -strict [lindex $line 2]] || ![string is integer -strict [lindex $line 3]] } {
    error "unreadable line in $::env(SPARE_PLAN): $line"
  }
  lassign $line inst_name master_name x y orient
  incr planned_cells
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    lappend plan_misses "$inst_name removed"
  } elseif { [[$inst getMaster] getName] ne $master_name } {
    lappend plan_misses "$inst_name resized to [[$inst getMaster] getName]"
  } elseif { [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient } {
    lappend plan_misses "$inst_name moved to [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] [$inst getOrient]"
  }
}
close $file
if { $planned_cells != [llength $spares] } {
  lappend plan_misses "[llength $spares] spare cells against $planned_cells planned"
}
result [expr { [llength $plan_misses] == 0 && $planned_cells > 0 }] spare_plan \
  "[expr { [llength $plan_misses] ? [first $plan_misses] : "$planned_cells spares where the spare stage placed them, none moved, resized or removed" }]"

# kinds present, by the cells that stand there
set missing {}
set counts [dict create]
foreach inst $spares {
  dict incr counts [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
}
foreach kind $planned {
  if { ![dict exists $counts $kind] } {
    lappend missing $kind
  }
}
set present [expr { [llength $planned] - [llength $missing] }]
result [expr { [llength $missing] == 0 && [llength $spares] > 0 }] spare_kinds \
  "$present of [llength $planned] planned kinds, [llength $spares] spare cells[expr { [llength $missing] ? "; missing: [join $missing {, }]" : "" }]"
result [expr { [llength $wrong_cell] == 0 && [llength $unplaced] == 0 }] spare_cells \
  "[expr { [llength $wrong_cell] + [llength $unplaced] == 0 ? "each spare the cell that its name gives, in ${spare_vt}VT, fixed in place" : [first [concat $wrong_cell $unplaced]] }]"

# Regions and keep-outs
set halo_x [expr { round($macro_halo_x * $dbu) }]
set halo_y [expr { round($macro_halo_y * $dbu) }]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
}
proc region_of { inst } {
  global level macros table_macro_pattern spare_partition_master halo_y
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $level eq "bpu_part" } {
    set tables {}
    foreach macro $macros {
      if { [regexp $table_macro_pattern [$macro getName]] } {
        set b [$macro getBBox]
        lappend tables [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
    set tables [lsort -integer -index 0 $tables]
    set y0 [tcl::mathfunc::min {*}[lmap t $tables { lindex $t 1 }]]
    set y1 [tcl::mathfunc::max {*}[lmap t $tables { lindex $t 3 }]]
    if { $y < $y0 - $halo_y } {
      return band
    }
    if { $y <= $y1 } {
      foreach west [lrange $tables 0 end-1] east [lrange $tables 1 end] {
        if { $x > [lindex $west 2] && $x < [lindex $east 0] } {
          return channel
        }
      }
    }
    return other
  }
  set partition_y [tcl::mathfunc::min {*}[lmap macro $macros {
    if { [[$macro getMaster] getName] ne $spare_partition_master } { continue }
    [$macro getBBox] yMin
  }]]
  return [expr { $y < $partition_y - $halo_y ? "strip" : "other" }]
}
set region_of [dict create]
set misplaced {}
foreach inst $spares {
  set region [region_of $inst]
  dict set region_of $inst $region
  if { $region eq "other" } {
    lappend misplaced "[$inst getName] outside the logic regions"
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro kx0 ky0 kx1 ky1
    if { [$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax] } {
      lappend misplaced "[$inst getName] under the keep-out of $macro"
    }
  }
}
set region_names [lsort -unique [dict values $region_of]]
result [expr { [llength $misplaced] == 0 }] spare_regions \
  "[expr { [llength $misplaced] ? [first $misplaced] : "every spare in [join $region_names {, }], none under a keep-out" }]"

# Ties and clocks: every input of a spare on a net that a spare tie cell of
# the right level drives and nothing else does; a flop's clock pin on the
# level's clock, driven by a cell that is not a spare, or by the clock port
set tie_level [dict create]
dict for {kind tie} $spare_tie_cells {
  dict set tie_level $kind [lindex $tie 0]
}
proc drivers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      lappend found $bterm
    }
  }
  return $found
}
set untied {}
set tied 0
set clocked 0
set clock_bterm [$block findBTerm $clock_port]
foreach inst $spares {
  set kind [dict get $kind_of $inst]
  if { $kind in $tie_kinds || [$inst getName] in $used } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" } {
      continue
    }
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend untied "$pin open"
      continue
    }
    set found [drivers $net]
    if { $kind in $spare_flops && [$mterm getName] eq $spare_clock_pin } {
      set driver [lindex $found 0]
      if { [llength $found] != 1 || [$net getSigType] ne "CLOCK"
           || ([string match *ITerm* $driver] && [string match spare_* [[$driver getInst] getName]]) } {
        lappend untied "$pin not on the clock ([$net getName])"
      } else {
        incr clocked
      }
      continue
    }
    set want [expr { "$kind/[$mterm getName]" in $spare_tie_high ? "high" : "low" }]
    set driver [lindex $found 0]
    if { [llength $found] != 1 || ![string match *ITerm* $driver]
         || ![string match spare_* [[$driver getInst] getName]]
         || ![dict exists $kind_of [$driver getInst]]
         || [dict get $kind_of [$driver getInst]] ni $tie_kinds
         || [dict get $tie_level [dict get $kind_of [$driver getInst]]] ne $want } {
      lappend untied "$pin not tied $want ([$net getName])"
    } else {
      incr tied
    }
  }
}
result [expr { [llength $untied] == 0 && $tied > 0 }] spare_ties \
  "[expr { [llength $untied] ? [first $untied] : "$tied inputs tied through the groups' tie cells, $clocked flop clock pins on $clock_port" }]"

# Loads: a spare's output drives nothing, or, for a tie cell, only spare inputs
set loaded {}
set open_outputs 0
foreach inst $spares {
  set kind [dict get $kind_of $inst]
  if { [$inst getName] in $used } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    incr open_outputs
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set others {}
    foreach load [$net getITerms] {
      if { $load eq $iterm } {
        continue
      }
      if { $kind ni $tie_kinds || ![string match spare_* [[$load getInst] getName]] || [$load isOutputSignal] } {
        lappend others "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others "port [$bterm getName]"
    }
    if { [llength $others] } {
      lappend loaded "[$inst getName]/[[$iterm getMTerm] getName] drives [first $others]"
    }
  }
}
result [expr { [llength $loaded] == 0 && $open_outputs > 0 }] spare_loads \
  "[expr { [llength $loaded] ? [first $loaded] : "no spare output drives a load beyond its group's tied inputs" }]"

# Used spares: each listed one is a spare and drives a load of the logic
if { [llength $used] > 0 } {
  set unwired {}
  foreach spare_name $used {
    set inst [$block findInst $spare_name]
    if { $inst eq "NULL" || ![dict exists $kind_of $inst] } {
      lappend unwired "$spare_name is no spare of the level"
      continue
    }
    set driving 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        foreach load [[$iterm getNet] getITerms] {
          if { $load ne $iterm && ![string match spare_*_TIE* [[$load getInst] getName]] } {
            set driving 1
          }
        }
      }
    }
    if { !$driving } {
      lappend unwired "$spare_name drives nothing"
    }
  }
  result [expr { [llength $unwired] == 0 }] spare_used \
    "[expr { [llength $unwired] ? [first $unwired] : "[llength $used] spares wired by the change, [expr { [llength $spares] - [llength $used] }] still tied and open" }]"
  figure spare_used [llength $used]
}

# share of the level
note spare_share "[llength $spares] of $level_cells cells ([format %.2f [expr { 100.0 * [llength $spares] / max(1, $level_cells) }]]%),\
  [format %.1f $spare_area] of [format %.1f $level_area] um2 of cells ([format %.2f [expr { 100.0 * $spare_area / max(1e-9, $level_area) }]]%)"
figure spare_cells [llength $spares]
figure spare_area_um2 [format %.2f $spare_area]

# largest distance from a logic cell to the nearest spare of each kind
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set logic_centres [lmap inst $logic { list [$inst getName] {*}[centre $inst] }]
set distances [dict create]
foreach kind $planned {
  set sites {}
  dict for {inst k} $kind_of {
    if { $k eq $kind && [$inst getName] ni $used } {
      lappend sites [centre $inst]
    }
  }
  if { [llength $sites] == 0 } {
    continue
  }
  set worst 0
  set worst_cell ""
  foreach cell $logic_centres {
    lassign $cell cell_name x y
    set nearest ""
    foreach site $sites {
      set d [expr { abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) }]
      if { $nearest eq "" || $d < $nearest } {
        set nearest $d
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_cell $cell_name
    }
  }
  dict set distances $kind [list $worst $worst_cell]
  figure spare_reach_um.$kind [um $worst]
}
set reach_worst 0
set reach_kind ""
dict for {kind entry} $distances {
  if { [lindex $entry 0] > $reach_worst } {
    set reach_worst [lindex $entry 0]
    set reach_kind $kind
  }
}
if { $reach_kind ne "" } {
  note spare_reach "every logic cell within [um $reach_worst] um (Manhattan, centre to centre) of a spare of each kind;\
    farthest: [lindex [dict get $distances $reach_kind] 1] from a $reach_kind"
}

# report
set out [open $::env(REPORT_FILE) w]
puts $out "Spare cells of $name ([file tail $::env(DEF_FILE)])"
puts $out ""
puts $out [format "%-14s %6s %s" kind cells [join [lmap region $region_names { format %8s $region }] " "]]
foreach kind $planned {
  set row {}
  foreach region $region_names {
    set n 0
    dict for {inst k} $kind_of {
      if { $k eq $kind && [dict get $region_of $inst] eq $region } {
        incr n
      }
    }
    lappend row [format %8d $n]
  }
  puts $out [format "%-14s %6d %s" $kind [expr { [dict exists $counts $kind] ? [dict get $counts $kind] : 0 }] [join $row " "]]
}
puts $out ""
puts $out [format "%-14s %12s  %s" kind reach_um "farthest logic cell"]
foreach kind $planned {
  if { [dict exists $distances $kind] } {
    lassign [dict get $distances $kind] worst cell
    puts $out [format "%-14s %12s  %s" $kind [um $worst] $cell]
  }
}
if { [llength $used] > 0 } {
  puts $out ""
  puts $out "used by the change in metal:"
  foreach spare_name $used {
    set inst [$block findInst $spare_name]
    puts $out [format "  %-32s %s" $spare_name [expr { $inst eq "NULL" ? "missing" : [[$inst getMaster] getName] }]]
  }
}
puts $out ""
puts $out [join $results "\n"]
close $out

set out [open $::env(RESULTS_FILE) w]
puts $out [join $results "\n"]
close $out
puts [join $results "\n"]
