# Routing of the changed nets alone, in a scratch session
#
# The router moves neighbouring wires and clock trunks when it routes a net
# among them, whatever their wire type. Every net that the ECO leaves as it
# was therefore becomes a special net here, its wires copied to special
# wires, which the router only avoids. The changed nets are routed on the
# lowest layers that reach them, and their wiring is spliced into the
# connected layout afterwards; this session's DEF serves nothing else.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $::env(PART_LEF)
read_def $::env(RESULTS_DIR)/eco.connected.def

set file [open $::env(RESULTS_DIR)/eco.changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set file [open $::env(RESULTS_DIR)/eco.branch_nets.txt]
set branches [split [string trim [read $file]] \n]
close $file
set block [ord::get_db_block]
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)

# A branch net keeps its wires as special wires of its own and is routed
# from its new pins to a pin laid on those wires, its old pins left off it
# here.
set branch_nets [dict create]
foreach line $branches {
  if { $line eq "" } {
    continue
  }
  set fields [split $line " "]
  dict set branch_nets [lindex $fields 0] [lrange $fields 1 end]
}

# A branch ends on a pin laid over the net's own wire: the segment on the
# ECO's layers nearest the new pins. The pin is taken off again before the
# wiring is spliced.
proc branch_tap { net wire new_pins } {
  global bottom_layer top_layer
  set block [ord::get_db_block]
  set low [[[ord::get_db_tech] findLayer $bottom_layer] getRoutingLevel]
  set high [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set x 0
  set y 0
  foreach pin $new_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    set box [$inst getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { $x / [llength $new_pins] }]
  set y [expr { $y / [llength $new_pins] }]
  set best {}
  set best_distance 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    if { $level < $low || $level > $high } {
      continue
    }
    set d [expr { abs(([$shape xMin] + [$shape xMax]) / 2 - $x) + abs(([$shape yMin] + [$shape yMax]) / 2 - $y) }]
    if { [llength $best] == 0 || $d < $best_distance } {
      set best [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set best_distance $d
    }
  }
  if { [llength $best] == 0 } {
    error "net [$net getName] has no wire on $bottom_layer to $top_layer to branch from"
  }
  set bterm [odb::dbBTerm_create $net eco_tap_[$net getName]]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$best
  $bpin setPlacementStatus FIRM
  foreach bterm [$net getBTerms] {
    if { ![string match eco_tap_* [$bterm getName]] } {
      $bterm disconnect
    }
  }
}

# hold every other net
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getName] in $changed } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] \
        [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  if { [dict exists $branch_nets [$net getName]] } {
    branch_tap $net $wire [lrange [dict get $branch_nets [$net getName]] 1 end]
  }
  odb::dbWire_destroy $wire
  if { [dict exists $branch_nets [$net getName]] } {
    foreach iterm [$net getITerms] {
      if { "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni [lrange [dict get $branch_nets [$net getName]] 1 end] } {
        $iterm disconnect
      }
    }
    continue
  }
  $net setSpecial
  incr held
}
puts "ECO routing: $held nets held, [llength $changed] to route, [dict size $branch_nets] to branch"

set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(REPORTS_DIR)/eco.route_drc.rpt -verbose 1
write_def $::env(RESULTS_DIR)/eco.routed_scratch.def
