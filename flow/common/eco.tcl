# ECO on a routed database: what the repair changed, and which wires go

# Master, place and pins of every cell, and the pins of every net
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Only new and resized cells move in legalisation.
proc eco_legalise { before } {
  set cells [lindex $before 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
         && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed or whose cells moved are taken up,
# for the router to lay again. Returns the counts for the report.
proc eco_release_wires { before } {
  lassign $before cells nets
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name] } {
      incr added
      dict set touched $name 1
      continue
    }
    lassign [dict get $cells $name] master location
    if { $master ne [[$inst getMaster] getName] } {
      incr resized
      dict set touched $name 1
    }
    if { $location ne [$inst getLocation] } {
      incr moved
      dict set touched $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set dirty [expr { ![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins }]
    foreach iterm [$net getITerms] {
      if { [dict exists $touched [[$iterm getInst] getName]] } {
        set dirty 1
      }
    }
    if { $dirty } {
      incr rerouted
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  set removed 0
  dict for {name value} $cells {
    if { [$block findInst $name] eq "NULL" } {
      incr removed
    }
  }
  return [dict create cells_added $added cells_removed $removed cells_resized $resized \
    cells_moved $moved nets_rerouted $rerouted]
}
