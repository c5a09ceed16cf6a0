# Spare cells, after the first global placement and ahead of the clock tree,
# so that a later functional change can be made in metal alone.
#
# The level's logic regions are found by query: in the partition the logic
# band below the table row and the compare channels between a table's two
# ways, at the top the strip below the partitions. Each region gets a grid of
# groups, the fewest that leave no point of it farther than spare_reach um
# (Manhattan) from a group's centre. A group is the mix of spare_group,
# packed into spare_group_rows rows on free sites as near its grid point as
# the keep-outs of the register files and partitions, the taps and the other
# groups allow. It never stands under a keep-out or in a channel between
# partitions, which have no rows.
#
# Every input of a spare is tied through the group's own tie cells, low
# unless spare_tie_high names it, and every output is open. The flops' clock
# pins join the level's clock net, so that the tree builder balances them
# with the registers and a change wires only their data pins. Spares stand
# LOCKED, so that no later legalisation moves them, and the gates and tie
# cells, with their tie nets, are dont_touch, so that no repair resizes,
# buffers or removes them. The flops are left free of dont_touch, which the
# tree builder refuses on a sink that it must reconnect, and nothing else
# drives or loads them. The spare report check holds all of this on the
# routed layout.

source [file dirname [file normalize [info script]]]/load.tcl
load_stage 6_scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_dbu { um } {
  return [expr { round($um * $::dbu) }]
}

proc spare_um { dbu } {
  return [format %.3f [expr { double($dbu) / $::dbu }]]
}

proc spare_overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Macros (register files, and at the top the partitions) with their
# keep-outs, hard placement blockages, and cells that already stand fixed
# (taps): none of these may lie under a group.
set halo_x [spare_dbu $macro_halo_x]
set halo_y [spare_dbu $macro_halo_y]
set macros {}
set keepouts {}
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set bbox [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list $inst {*}$bbox]
    lappend keepouts [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  } elseif { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    lappend obstacles $bbox
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $macros] == 0 } {
  error "no macro found: the regions are found from the macros"
}

# rows: the pieces at each height, and their orientation
set row_pieces [dict create]
set row_orient [dict create]
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $row_pieces]]

# The level's logic regions, as {name x0 y0 x1 y1} in dbu
set regions {}
lassign $core_box cx0 cy0 cx1 cy1
if { $::env(FLOW_LEVEL) eq "part" } {
  set tables {}
  foreach macro $macros {
    if { [regexp $table_macro_pattern [[lindex $macro 0] getName]] } {
      lappend tables [lrange $macro 1 end]
    }
  }
  if { [llength $tables] < 2 } {
    error "[llength $tables] table register files found"
  }
  set tables [lsort -integer -index 0 $tables]
  set table_y0 [tcl::mathfunc::min {*}[lmap t $tables { lindex $t 1 }]]
  set table_y1 [tcl::mathfunc::max {*}[lmap t $tables { lindex $t 3 }]]
  lappend regions [list band $cx0 $cy0 $cx1 [expr { $table_y0 - $halo_y }]]
  # a channel is a gap between neighbouring files wide enough for a group;
  # the pairs that stand back to back leave none
  set min_channel [spare_dbu $spare_min_channel]
  foreach west [lrange $tables 0 end-1] east [lrange $tables 1 end] {
    set x0 [expr { [lindex $west 2] + $halo_x }]
    set x1 [expr { [lindex $east 0] - $halo_x }]
    if { $x1 - $x0 >= $min_channel } {
      lappend regions [list channel $x0 $table_y0 $x1 $table_y1]
    }
  }
} else {
  set partitions [lmap macro $macros {
    if { [[[lindex $macro 0] getMaster] getName] ne $spare_partition_master } { continue }
    lrange $macro 1 end
  }]
  if { [llength $partitions] == 0 } {
    error "no partition found"
  }
  set strip_top [expr { [tcl::mathfunc::min {*}[lmap p $partitions { lindex $p 1 }]] - $halo_y }]
  lappend regions [list strip $cx0 $cy0 $cx1 $strip_top]
}

# The group: its cells, widest first, dealt to the row that is shortest so far
set cells {}
foreach { kind count } $spare_group {
  set master [$db findMaster ${kind}_ASAP7_75t_$spare_vt]
  if { $master eq "NULL" } {
    error "no cell ${kind}_ASAP7_75t_$spare_vt"
  }
  for { set i 0 } { $i < $count } { incr i } {
    lappend cells [list $kind $i $master [$master getWidth]]
  }
}
set cells [lsort -integer -decreasing -index 3 $cells]
set group_rows [lrepeat $spare_group_rows {}]
set row_widths [lrepeat $spare_group_rows 0]
foreach cell $cells {
  set shortest 0
  for { set r 1 } { $r < $spare_group_rows } { incr r } {
    if { [lindex $row_widths $r] < [lindex $row_widths $shortest] } {
      set shortest $r
    }
  }
  lset group_rows $shortest end+1 $cell
  lset row_widths $shortest [expr { [lindex $row_widths $shortest] + [lindex $cell 3] }]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr { $spare_group_rows * $row_height }]

# Grid of each region: the fewest groups that leave every point within reach
set reach [spare_dbu $spare_reach]
set targets {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set width [expr { $x1 - $x0 }]
  set height [expr { $y1 - $y0 }]
  set best {}
  for { set grid_rows 1 } { $grid_rows <= 8 } { incr grid_rows } {
    set left [expr { $reach - $height / (2.0 * $grid_rows) }]
    if { $left <= 0 } {
      continue
    }
    set grid_columns [expr { max(1, int(ceil($width / (2.0 * $left)))) }]
    if { $best eq "" || $grid_rows * $grid_columns < [lindex $best 0] * [lindex $best 1] } {
      set best [list $grid_rows $grid_columns]
    }
  }
  if { $best eq "" } {
    error "region $name: no grid within $spare_reach um"
  }
  lassign $best grid_rows grid_columns
  puts "spares: $name [spare_um $x0] [spare_um $y0] [spare_um $x1] [spare_um $y1]: $grid_columns x $grid_rows groups"
  for { set j 0 } { $j < $grid_rows } { incr j } {
    for { set i 0 } { $i < $grid_columns } { incr i } {
      lappend targets [list $name [expr { round($x0 + ($i + 0.5) * $width / $grid_columns) }] \
        [expr { round($y0 + ($j + 0.5) * $height / $grid_rows) }] $region]
    }
  }
}

# Whether a group fits with its lower left corner at x, y
proc group_fits { x y region near } {
  global group_width group_height spare_group_rows row_height row_pieces placed
  lassign $region name rx0 ry0 rx1 ry1
  set box [list $x $y [expr { $x + $group_width }] [expr { $y + $group_height }]]
  if { $x < $rx0 || $y < $ry0 || [lindex $box 2] > $rx1 || [lindex $box 3] > $ry1 } {
    return 0
  }
  foreach other $near {
    if { [spare_overlaps $box $other] } {
      return 0
    }
  }
  foreach other $placed {
    if { [spare_overlaps $box $other] } {
      return 0
    }
  }
  for { set r 0 } { $r < $spare_group_rows } { incr r } {
    set row_y [expr { $y + $r * $row_height }]
    if { ![dict exists $row_pieces $row_y] } {
      return 0
    }
    set covered 0
    foreach piece [dict get $row_pieces $row_y] {
      if { [lindex $piece 0] <= $x && $x + $group_width <= [lindex $piece 1] } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      return 0
    }
  }
  return 1
}

# Each group at the free place nearest its grid point
set search [spare_dbu $spare_search]
set step [expr { $spare_search_sites * $site_width }]
set placed {}
set groups {}
set index 0
foreach target $targets {
  lassign $target name tx ty region
  set window [list [expr { $tx - $search - $group_width }] [expr { $ty - $search - $group_height }] \
    [expr { $tx + $search + $group_width }] [expr { $ty + $search + $group_height }]]
  set near [lmap box [concat $keepouts $obstacles] {
    if { ![spare_overlaps $box $window] } { continue }
    set box
  }]
  set candidates {}
  set x_start [expr { $cx0 + (($tx - $group_width / 2 - $search - $cx0) / $step) * $step }]
  foreach y $row_ys {
    set dy [expr { abs($y + $group_height / 2 - $ty) }]
    if { $dy > $search } {
      continue
    }
    for { set x $x_start } { $x <= $tx + $search } { incr x $step } {
      lappend candidates [list [expr { abs($x + $group_width / 2 - $tx) + $dy }] $x $y]
    }
  }
  set found {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    if { [group_fits $x $y $region $near] } {
      set found [list $x $y $distance]
      break
    }
  }
  if { $found eq "" } {
    error "no room for a spare group within $spare_search um of [spare_um $tx] [spare_um $ty] ($name)"
  }
  lassign $found x y distance
  lappend placed [list $x $y [expr { $x + $group_width }] [expr { $y + $group_height }]]
  set group [format "spare_%s_g%02d" $name $index]
  lappend groups [list $group $name $x $y [spare_um $distance]]
  incr index
}

# The cells of each group, their ties and their clocks
set clock_net [[$block findBTerm $clock_port] getNet]
if { $clock_net eq "NULL" } {
  error "clock port $clock_port has no net"
}
set spare_insts {}
set tie_nets {}
set flops {}
foreach group $groups {
  lassign $group prefix name x y
  set insts {}
  for { set r 0 } { $r < $spare_group_rows } { incr r } {
    set row_y [expr { $y + $r * $row_height }]
    set cell_x $x
    foreach cell [lindex $group_rows $r] {
      lassign $cell kind i master width
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      lappend insts [list $kind $inst]
      incr cell_x $width
    }
  }
  # tie cells first, then every input of the rest
  set ties [dict create]
  foreach entry $insts {
    lassign $entry kind inst
    if { $kind in [dict keys $spare_tie_cells] } {
      lassign [dict get $spare_tie_cells $kind] level pin
      if { ![dict exists $ties $level] } {
        set net [odb::dbNet_create $block ${prefix}_tie_$level]
        [$inst findITerm $pin] connect $net
        dict set ties $level [list $net $inst $pin]
      }
    }
  }
  foreach level {low high} {
    if { ![dict exists $ties $level] } {
      error "group $prefix has no tie cell for $level"
    }
  }
  set used [dict create low 0 high 0]
  foreach entry $insts {
    lassign $entry kind inst
    lappend spare_insts $inst
    if { $kind in [dict keys $spare_tie_cells] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set pin [$mterm getName]
      if { $kind in $spare_flops && $pin eq $spare_clock_pin } {
        $iterm connect $clock_net
        lappend flops $inst
      } elseif { "$kind/$pin" in $spare_tie_high } {
        $iterm connect [lindex [dict get $ties high] 0]
        dict incr used high
      } else {
        $iterm connect [lindex [dict get $ties low] 0]
        dict incr used low
      }
    }
  }
  # a tie net that ties nothing leaves its cell's output open, as a spare
  dict for {level tie} $ties {
    lassign $tie net inst pin
    if { [dict get $used $level] == 0 } {
      [$inst findITerm $pin] disconnect
      odb::dbNet_destroy $net
    } else {
      lappend tie_nets $net
    }
  }
}

# no later stage may resize, buffer or remove a gate, a tie cell or a tie net
set untouched [lmap inst $spare_insts {
  if { $inst in $flops } { continue }
  $inst getName
}]
set_dont_touch [get_cells $untouched]
set_dont_touch [get_nets [lmap net $tie_nets { $net getName }]]

# report
set reports $::env(REPORTS_DIR)/$::env(STAGE)
set out [open $reports.rpt w]
set area 0
foreach inst $spare_insts {
  set area [expr { $area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }]
}
puts $out "spare groups: [llength $groups] groups of [llength $cells] cells, [llength $spare_insts] cells,\
  [format %.2f [expr { double($area) / $dbu / $dbu }]] um2, group [spare_um $group_width] x [spare_um $group_height] um"
puts $out "group region x_um y_um moved_um"
foreach group $groups {
  lassign $group prefix name x y distance
  puts $out "$prefix $name [spare_um $x] [spare_um $y] $distance"
}
close $out

# the plan that the spare report holds the routed layout to: every spare's
# cell, place and orientation
set out [open $::env(RESULTS_DIR)/spares.txt w]
foreach inst $spare_insts {
  puts $out "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}
close $out
puts "spares: [llength $groups] groups, [llength $spare_insts] cells, [llength $flops] flops on $clock_port"

global_connect
save_stage
