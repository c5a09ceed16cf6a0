# Where an M5 track runs right over a register file's pin column, the router
# lands vias on the pins, and their M4 enclosure comes within the end-of-line
# and corner spacing of the macro's own M4 supply stripes. M5 is closed over
# each pin column, so every pin is reached along M4.

proc close_pin_columns { masters margin } {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set margin [ord::microns_to_dbu $margin]
  set closed 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $masters } {
      continue
    }
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set box [$iterm getBBox]
      set x_min [expr { min($x_min, [$box xMin]) }]
      set x_max [expr { max($x_max, [$box xMax]) }]
      set y_min [expr { min($y_min, [$box yMin]) }]
      set y_max [expr { max($y_max, [$box yMax]) }]
    }
    odb::dbObstruction_create $block $m5 [expr { $x_min - $margin }] $y_min [expr { $x_max + $margin }] $y_max
    incr closed
  }
  return $closed
}
