# Specification targets of one level's layout that sign-off does not measure

set level $::env(LEVEL)
set name $::env(CHECK_NAME)
set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if { $level eq "bpu_top" } {
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { [$block getName] ne $level } {
  error "$::env(DEF_FILE) holds [$block getName], not $level"
}

# targets
set slvt_max_pct 28.0
# The specification sets the final revision at 55% within half a point and
# the base revision about four points lower, which we hold to a point.
set utilization_target_pct [dict create base 51.0 final 55.0]
set utilization_tolerance_pct [dict create base 1.0 final 0.5]
set channel_max_um 12.0
set aspect_target 1.6
set aspect_tolerance 0.02
set corner_reach_um 10.0
set insertion_max_ps 595.0
set skew_max_ps 100.0
set edge_ports {
  west  {req_* pred_*}
  south {upd_* fl_*}
  east  {cfg_* scan_*}
  north {clk rst_n}
}

set lines {}
proc result { passed key text } {
  lappend ::lines [format "%-4s %s.%s  %s" [expr { $passed ? "PASS" : "FAIL" }] $::name $key $text]
}
proc figure { key value } {
  lappend ::lines "figure $key $value"
}
proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# Standard cells with a function: no macro, partition, tap, filler or decap
set cells 0
set slvt 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set placed_area [expr { $placed_area + double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] || $type eq "CORE_WELLTAP" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  error "no standard cells in $::env(DEF_FILE)"
}
set share [expr { 100.0 * $slvt / $cells }]
result [expr { $share <= $slvt_max_pct }] slvt_pct \
  [format "%.1f%% SLVT, %d of %d cells at the %s level (at most %.0f%%)" $share $slvt $cells $level $slvt_max_pct]
figure cells $cells
figure slvt $slvt

if { $level eq "bpu_part" } {
  set core [$block getCoreArea]
  set utilization [expr { 100.0 * $placed_area / (double([$core dx]) * [$core dy]) }]
  set target [dict get $utilization_target_pct $::env(REVISION)]
  set tolerance [dict get $utilization_tolerance_pct $::env(REVISION)]
  result [expr { abs($utilization - $target) <= $tolerance }] utilization_pct \
    [format "%.2f%% of the core in cells, taps and macros (%.1f%% +- %.1f)" $utilization $target $tolerance]
}

# The top's session reads the cell counts that the partition's left, for the
# die as a whole, and the clock figures of the flat timing.
if { $level eq "bpu_top" } {
  # the top's cells and four copies of the partition's
  set part_cells ""
  set part_slvt ""
  set file [open $::env(PART_FIGURES)]
  foreach line [split [read $file] "\n"] {
    regexp {^figure cells (\d+)$} $line -> part_cells
    regexp {^figure slvt (\d+)$} $line -> part_slvt
  }
  close $file
  if { $part_cells eq "" || $part_slvt eq "" } {
    error "no cell counts in $::env(PART_FIGURES)"
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "bpu_part" } {
      lappend partitions $inst
    }
  }
  set copies [llength $partitions]
  set all_cells [expr { $cells + $copies * $part_cells }]
  set all_slvt [expr { $slvt + $copies * $part_slvt }]
  set share [expr { 100.0 * $all_slvt / $all_cells }]
  result [expr { $share <= $slvt_max_pct }] die_slvt_pct \
    [format "%.1f%% SLVT, %d of %d cells on the die, %d partitions (at most %.0f%%)" $share $all_slvt $all_cells \
      $copies $slvt_max_pct]

  # Channels: the gaps between the partitions' outlines, side by side and
  # one above the other
  if { $copies != 4 } {
    error "$copies partitions at the top, 4 expected"
  }
  set boxes [lmap inst $partitions { list [$inst getName] [$inst getBBox] }]
  set gaps {}
  foreach first $boxes {
    foreach second $boxes {
      lassign $first first_name a
      lassign $second second_name b
      set overlap_y [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
      set overlap_x [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
      if { [$b xMin] >= [$a xMax] && $overlap_y > 0 } {
        lappend gaps [list "$first_name to $second_name" [um [expr { [$b xMin] - [$a xMax] }]]]
      } elseif { [$b yMin] >= [$a yMax] && $overlap_x > 0 } {
        lappend gaps [list "$first_name to $second_name" [um [expr { [$b yMin] - [$a yMax] }]]]
      }
    }
  }
  if { [llength $gaps] != 4 } {
    error "[llength $gaps] channels between the partitions, 4 expected: $gaps"
  }
  set widest [lindex [lsort -real -index 1 $gaps] end]
  set narrowest [lindex [lsort -real -index 1 $gaps] 0]
  result [expr { [lindex $widest 1] <= $channel_max_um && [lindex $narrowest 1] > 0 }] channel_um \
    [format "channels %s um, widest %s (at most %.0f um)" [join [lmap gap $gaps { format %.3f [lindex $gap 1] }] ", "] \
      [lindex $widest 0] $channel_max_um]

  # outline
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set ratio [expr { $width / $height }]
  result [expr { abs($ratio - $aspect_target) <= $aspect_tolerance }] aspect_ratio \
    [format "die %.3f x %.3f um, %.3f:1 (%.1f:1 +- %.2f)" $width $height $ratio $aspect_target $aspect_tolerance]

  # The strip is the core below the south row of partitions. Its use counts
  # the top's cells, taps and register files; it has no target of its own.
  set core [$block getCoreArea]
  set strip_top [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
  set strip_area [expr { double([$core dx]) * ($strip_top - [$core yMin]) }]
  set strip_used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] eq "bpu_part" || [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set strip_used [expr { $strip_used + double([$master getWidth]) * [$master getHeight] }]
  }
  lappend lines [format "note %s.strip_utilization_pct %.2f%% of the strip's core (%.3f x %.3f um) in cells, taps and register files" \
    $name [expr { 100.0 * $strip_used / $strip_area }] [um [$core dx]] [um [expr { $strip_top - [$core yMin] }]]]
  figure strip_utilization_pct [format %.2f [expr { 100.0 * $strip_used / $strip_area }]]

  # Pin edges. A pin lies on the edge that its shape touches. clk and rst_n
  # must also lie within reach of the northeast corner.
  set reach [expr { round($corner_reach_um * $dbu) }]
  set misplaced {}
  set unmatched {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set port [$bterm getName]
    regexp {^[^\[]+} $port base
    set wanted ""
    dict for {edge patterns} $edge_ports {
      foreach pattern $patterns {
        if { [string match $pattern $base] } {
          set wanted $edge
        }
      }
    }
    if { $base eq "cfg_rst_n" } {
      set wanted east
    }
    if { $wanted eq "" } {
      lappend unmatched $port
      continue
    }
    incr counted
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edges {}
        if { [$box xMin] <= [$die xMin] } { lappend edges west }
        if { [$box xMax] >= [$die xMax] } { lappend edges east }
        if { [$box yMin] <= [$die yMin] } { lappend edges south }
        if { [$box yMax] >= [$die yMax] } { lappend edges north }
        if { $wanted ni $edges } {
          lappend misplaced "$port on [expr { [llength $edges] ? [join $edges /] : {no edge} }]"
        } elseif { $wanted eq "north" && [$box xMin] < [$die xMax] - $reach } {
          lappend misplaced [format "%s %.1f um from the northeast corner" $port [um [expr { [$die xMax] - [$box xMin] }]]]
        }
      }
    }
  }
  result [expr { [llength $misplaced] == 0 && [llength $unmatched] == 0 && $counted > 0 }] pin_edges \
    [format "%d signal ports, %d off their edge%s, %d with no edge rule%s" $counted [llength $misplaced] \
      [expr { [llength $misplaced] ? " ([join [lrange $misplaced 0 4] {, }])" : "" }] [llength $unmatched] \
      [expr { [llength $unmatched] ? " ([join [lrange $unmatched 0 4] {, }])" : "" }]]

  # clock insertion and skew, as the flat timing at the slow corner measured them
  set tree ""
  set insertion ""
  set skew ""
  set file [open $::env(CLOCK_FIGURES)]
  foreach line [split [read $file] "\n"] {
    regexp {^tree (\w+)$} $line -> tree
    regexp {^insertion_ps (\S+) (\S+)$} $line -> insertion latest_pin
    regexp {^skew_ps (\S+)$} $line -> skew
  }
  close $file
  if { $tree eq "none" } {
    result 0 clock_insertion_ps "no clock tree at the top yet, so no insertion delay is measured"
    result 0 clock_skew_ps "no clock tree at the top yet, so no skew is measured"
  } elseif { $tree eq "built" && [string is double -strict $insertion] && [string is double -strict $skew] } {
    result [expr { $insertion <= $insertion_max_ps }] clock_insertion_ps \
      [format "%.1f ps from clk to %s, flat at the slow corner (at most %.0f ps)" $insertion $latest_pin $insertion_max_ps]
    result [expr { $skew <= $skew_max_ps }] clock_skew_ps \
      [format "%.1f ps between the earliest and latest clock pin, flat at the slow corner (at most %.0f ps)" $skew $skew_max_ps]
  } else {
    error "no clock figures in $::env(CLOCK_FIGURES)"
  }
}

set file [open $::env(RESULTS_FILE) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
