# M7 strap pattern from the placed partitions. Each M6 supply stripe of a
# partition draws its current at the partition's centre line, so a VDD and
# a VSS strap stand on either side of that line at the least spacing. The
# pitch is the distance between the two columns' centre lines divided into
# whole steps near the nominal pitch, which puts a strap pair on the centre
# line of every copy, R0 and mirrored alike.

proc m7_straps {} {
  set block [ord::get_db_block]
  set centres {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "bpu_part" } {
      set box [$inst getBBox]
      lappend centres [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  set centres [lsort -integer -unique $centres]
  if { [llength $centres] != 2 } {
    error "partitions stand in [llength $centres] columns, not 2"
  }
  lassign $centres west east
  set dbu [$block getDbUnitsPerMicron]
  set steps [expr { max(1, round(($east - $west) / ($::strap_m7_pitch * $dbu))) }]
  set pitch [expr { round(double($east - $west) / $steps) }]

  # The grid puts a strap's centre line at the offset, so a pair's gap lies
  # half a strap and half the spacing past it, on the west column's line.
  set width [expr { round($::strap_m7_width * $dbu) }]
  set spacing [expr { round($::strap_m7_spacing * $dbu) }]
  set offset [expr { ($west - ($width + $spacing) / 2) % $pitch }]
  return [dict create pitch [expr { double($pitch) / $dbu }] offset [expr { double($offset) / $dbu }] \
    width $::strap_m7_width spacing $::strap_m7_spacing centres [list [expr { double($west) / $dbu }] \
    [expr { double($east) / $dbu }]] miss [expr { double(($east - $west) - $steps * $pitch) / $dbu }]]
}
