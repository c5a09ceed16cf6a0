# Pin shapes of one revision, written out and taken over by the other

proc write_pins { path } {
  set block [ord::get_db_block]
  set file [open $path w]
  foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  close $file
}

# Every signal port gets exactly the shapes of the file, and a port that the
# file lacks, or a name that the design lacks, is an error.
proc copy_pins { path } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $path]
  set placed [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      error "pin $name of $path is not a port of [$block getName]"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    dict set placed $name 1
  }
  close $file
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]] } {
      error "port [$bterm getName] has no pin in $path"
    }
  }
  return [dict size $placed]
}
