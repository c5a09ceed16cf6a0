# Floorplan, pin, layer and scan targets of the partition, held against the
# flow's settings and the placed layout. Every target is listed with its
# result, and the script ends on an error if one is missed.

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/common/platform.tcl
source $project/flow/part/settings.tcl
read_def $::env(RESULTS_DIR)/7_place.def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set revision $::env(REVISION)

set failures 0
proc check { condition text } {
  if { [uplevel 1 [list expr $condition]] } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# targets of the specification, and the layers of the locked limits. The
# utilization is that of the routed layout less what the clock tree, the
# timing repair and the ECO round add after placement (about one point of
# the core in run 011), spare cells included. The base revision stands about
# four points below the final: 3.9 points in run 014, and the spare cells
# (0.28 points) count in both.
set target_chains 2
set target_utilization {base 50.5 final 54.0}
set utilization_tolerance 0.5
set slvt_max_share 28.0
set limits [read [open $project/signoff/bpu_part.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

# Channels between the two ways of a table are filled at most this far by
# placement, to leave room for the hold buffers of the macro pins. The placer
# fills them with the logic on the macros' pins and little else, so they get
# no blockage: a partial blockage there kept every cell out. Two buffers on
# each of the 288 input pins that face a channel take about 17% of it.
set channel_max_density 60
set scan_enable_fanout 32

# layers
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
check { [lindex [split $signal_layers -] end] eq $limit_layer } "signal routing ends on $limit_layer ($signal_layers)"
check { [lindex [split $clock_layers -] end] eq $limit_layer } "clock routing ends on $limit_layer ($clock_layers)"
check { $supply_pin_layer eq $limit_supply_layer } "supply pins on $limit_supply_layer ($supply_pin_layer)"
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend above [$net getName]
      }
    }
  }
}
check { [llength $above] == 0 } "no supply wire above $limit_layer"

# pins
set die [$block getDieArea]
set south [$die yMin]
set east [$die xMax]
set loop_start [expr { $east - round(($pin_edge_margin + $loop_pin_span) * $dbu) }]
set off_edge {}
set off_layer {}
set loop_far {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$bterm getSigType] in {POWER GROUND} } {
        incr supply_pins
        if { $layer ne $supply_pin_layer } {
          lappend off_layer $name
        }
        continue
      }
      if { [$box yMin] != $south } {
        lappend off_edge $name
      }
      if { $layer ne $pin_layer } {
        lappend off_layer $name
      }
      regexp {^[^\[]+} $name base
      if { ($base in $loop_ports || $name eq $clock_port) && [$box xMin] < $loop_start } {
        lappend loop_far $name
      }
    }
  }
}
check { [llength $off_edge] == 0 } "signal pins on the south edge ([llength $off_edge] elsewhere: [lrange $off_edge 0 4])"
check { [llength $off_layer] == 0 } "pins on $pin_layer and supply pins on $supply_pin_layer ([llength $off_layer] elsewhere)"
check { [llength $loop_far] == 0 } "clock and loop pins east of [um $loop_start] um ([llength $loop_far] farther west)"
check { $supply_pins > 0 } "supply pins present ($supply_pins)"

# table row and checkpoint pair
set ways [dict create]
set checkpoints [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    if { [regexp $table_macro_pattern [$inst getName] -> table way] } {
      dict set ways $table $way $inst
    } elseif { [regexp $checkpoint_macro_pattern [$inst getName] -> index] } {
      dict set checkpoints $index $inst
    }
  }
}
set checkpoint_pair [list [dict get $checkpoints 0] [dict get $checkpoints 1]]
set pairs {}
for { set table 0 } { $table < [dict size $ways] } { incr table } {
  lappend pairs [list [dict get $ways $table 0] [dict get $ways $table 1]]
}
set core [$block getCoreArea]
set row_top [[[lindex $pairs 0 0] getBBox] yMax]
set row_bottom [[[lindex $pairs 0 0] getBBox] yMin]
set previous_east [$core xMin]
set channel [expr { round($way_channel * $dbu) }]
foreach pair [concat [list $checkpoint_pair] $pairs] {
  lassign $pair west_macro east_macro
  set west [$west_macro getBBox]
  set east [$east_macro getBBox]
  check { [$west_macro getOrient] eq "MY" && [$east_macro getOrient] eq "R0" } \
    "[$west_macro getName] MY and [$east_macro getName] R0, pins facing"
  check { [$east xMin] - [$west xMax] == $channel } "channel of [um [expr { [$east xMin] - [$west xMax] }]] um beside [$west_macro getName]"
  check { [$west_macro getPlacementStatus] eq "FIRM" && [$east_macro getPlacementStatus] eq "FIRM" } "[$west_macro getName] and [$east_macro getName] fixed"
}
foreach pair $pairs {
  lassign $pair west_macro east_macro
  set west [$west_macro getBBox]
  set east [$east_macro getBBox]
  check { [$west xMin] >= $previous_east } "[$west_macro getName] east of the pair before"
  check { abs([$west yMax] - $row_top) < 0.05 * $dbu && [$west yMax] == [$east yMax] } "[$west_macro getName] and [$east_macro getName] in the row"
  set previous_east [$east xMax]
}
check { $previous_east <= [$core xMax] - round($row_east_margin * $dbu) } \
  "table row ends [um [expr { [$core xMax] - $previous_east }]] um inside the core's east edge (at least $row_east_margin)"

# The checkpoint pair stands in the logic band's southwest corner, below the
# table row's keep-out and west of every non-loop pin.
lassign $checkpoint_pair west_macro east_macro
set west [$west_macro getBBox]
set east [$east_macro getBBox]
check { [$west xMin] == [$core xMin] + round($checkpoint_west_margin * $dbu) && [$west yMin] == [$east yMin] &&
        [$west yMin] - [$core yMin] < round($macro_halo_y * $dbu) } \
  "checkpoint pair at the logic band's southwest corner ([um [$west xMin]], [um [$west yMin]])"
check { [$west yMax] + 2 * round($macro_halo_y * $dbu) <= $row_bottom } \
  "checkpoint pair [um [expr { $row_bottom - [$west yMax] }]] um below the table row"
set checkpoint_reach [expr { [$east xMax] + round($macro_halo_x * $dbu) }]
set under_checkpoints {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] == $south && [$box xMin] < $checkpoint_reach } {
        lappend under_checkpoints [$bterm getName]
      }
    }
  }
}
check { [llength $under_checkpoints] == 0 } \
  "no pin under the checkpoint pair ([llength $under_checkpoints] west of [um $checkpoint_reach] um)"
set pairs [concat [list $checkpoint_pair] $pairs]

# The final revision keeps the base revision's macro placement.
if { [info exists ::env(REFERENCE_DEF)] } {
  set file [open $::env(REFERENCE_DEF)]
  set reference [dict create]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*-\s+(\S+)\s+(fakeregfile_\w+)\s+\+\s+(?:FIRM|FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} \
           $line -> name master x y orient] } {
      dict set reference [string map {\\ {}} $name] [list $master $x $y $orient]
    }
  }
  close $file
  set moved {}
  foreach macro [concat {*}$pairs] {
    set name [string map {\\ {}} [$macro getName]]
    lassign [$macro getLocation] x y
    set here [list [[$macro getMaster] getName] $x $y [dict get {R0 N MX FS MY FN R180 S} [$macro getOrient]]]
    if { ![dict exists $reference $name] || [dict get $reference $name] ne $here } {
      lappend moved $name
    }
  }
  check { [dict size $reference] == [llength [concat {*}$pairs]] && [llength $moved] == 0 } \
    "macros placed as in the reference ([dict size $reference] there, [llength $moved] moved: [lrange $moved 0 2])"
}

# keep-outs
set halo_x [expr { round($macro_halo_x * $dbu) }]
set halo_y [expr { round($macro_halo_y * $dbu) }]
set macros [concat {*}$pairs]
set in_halo {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr { double([$box getDX]) * [$box getDY] }]
  if { [[$inst getMaster] isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
         [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y } {
      lappend in_halo [$inst getName]
    }
  }
}
check { [llength $in_halo] == 0 } "no cell in a macro keep-out ([llength $in_halo] inside)"
foreach pair $pairs {
  lassign $pair west_macro east_macro
  set west [$west_macro getBBox]
  set east [$east_macro getBBox]
  set x1 [expr { [$west xMax] + $halo_x }]
  set x2 [expr { [$east xMin] - $halo_x }]
  set y1 [$west yMin]
  set y2 [$west yMax]
  set used 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { ![[$inst getMaster] isBlock] && [$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2 } {
      set used [expr { $used + double([$box getDX]) * [$box getDY] }]
    }
  }
  set density [expr { 100.0 * $used / (double($x2 - $x1) * ($y2 - $y1)) }]
  check { $density <= $channel_max_density } "channel beside [$west_macro getName] [format %.0f $density]% full (at most $channel_max_density%)"
}

# utilization of the core, cells, taps and macros
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set target [dict get $target_utilization $revision]
check { abs($utilization - $target) <= $utilization_tolerance } \
  "utilization [format %.1f $utilization]% against $target% +- $utilization_tolerance"

# threshold voltages of the placed cells, taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] ne "CORE_WELLTAP" } {
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
}
# The SLVT target holds for the routed layout, which the targets check
# reads. The clock tree and hold repair add RVT cells after placement, so
# the share here is only noted: the final revision is placed at 28.3% and
# routed at about 21%.
set share [expr { 100.0 * $slvt / $cells }]
puts "note  SLVT [format %.1f $share]% of $cells placed cells (at most $slvt_max_share% once routed)"

# scan chains: from scan_in through SI and QN, buffers allowed on the way
proc scan_loads { net { pin SI } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      if { [[$iterm getMTerm] getName] eq $pin } {
        lappend found [list flop $inst]
      }
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[scan_loads [$out getNet] $pin]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

# every scan flop but the spare flops (spare_*), which stay off the chains
# with their scan pins tied, as the spare report check holds
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    incr scan_flops
  }
}
set visited [dict create]
set chains 0
set lengths {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set end ""
  while { $net ne "NULL" } {
    set loads [scan_loads $net]
    set flops [lmap load [lsearch -all -inline -index 0 $loads flop] { lindex $load 1 }]
    set ports [lmap load [lsearch -all -inline -index 0 $loads port] { lindex $load 1 }]
    set ports [lsearch -all -inline -glob $ports scan_out*]
    if { [llength $flops] == 1 && [llength $ports] == 0 } {
      set last [lindex $flops 0]
      if { [dict exists $visited [$last getName]] } {
        break
      }
      dict set visited [$last getName] $chain
      incr length
      set net [[$last findITerm QN] getNet]
    } else {
      set end [join $ports]
      break
    }
  }
  incr chains
  lappend lengths $length
  check { $end eq "scan_out\[$chain\]" } "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] over $length flops"
  check { $last ne "" && ![string match $sync_first_stage [$last getName]] } "chain $chain ends on no synchroniser's first stage"
}
check { $chains == $target_chains && $scan_chains == $target_chains } "$target_chains chains ($chains stitched, $scan_chains in the settings)"
check { [dict size $visited] == $scan_flops } "every scan flop on a chain ([dict size $visited] of $scan_flops)"
check { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 } "chains balanced ($lengths)"

set scan_en [[$block findBTerm scan_en] getNet]
set enabled [lsort -unique [lmap load [lsearch -all -inline -index 0 [scan_loads $scan_en SE] flop] { [lindex $load 1] getName }]]
check { [llength $enabled] == $scan_flops } "scan_en reaches every scan flop through buffers ([llength $enabled] of $scan_flops)"
set fanout [llength [$scan_en getITerms]]
check { $fanout <= $scan_enable_fanout } "scan_en buffered, $fanout loads on the port (at most $scan_enable_fanout)"

if { $failures } {
  error "$failures floorplan or scan targets missed"
}
puts "all floorplan and scan targets met"
