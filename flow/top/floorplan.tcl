# Top floorplan: partitions in two rows, the top's macros in the south strip

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl

read_lef $::env(PART_LEF)
read_verilog $::env(RESULTS_DIR)/synth/results/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set site_width [ord::dbu_to_microns [$site_master getWidth]]

proc snap_up { value pitch } {
  return [expr { round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0 }]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# partitions and macros by master
set partitions [instances_of bpu_part]
set base_macros [instances_of fakeregfile_128x64]
set metadata_macros [instances_of fakeregfile_64x64]
if { [llength $partitions] != 4 || [llength $base_macros] != 4 || [llength $metadata_macros] != 1 } {
  error "found [llength $partitions] partitions, [llength $base_macros] base and\
    [llength $metadata_macros] metadata macros"
}
set part_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set macro_width [ord::dbu_to_microns [[[$block findInst [lindex $base_macros 0]] getMaster] getWidth]]

# Die from the partition outline. The core must be whole rows and sites, and
# the east column is mirrored, so the die width is the first one past two
# partitions and a channel that is on the site grid and brings the mirrored
# partitions' vertical pin tracks back onto the top's. The north row stands
# flush with the north edge. The core starts a margin above the south edge,
# so that the lowest rail lies inside the die.
lassign $pin_track_grid track_offset track_pitch
set dbu [$block getDbUnitsPerMicron]
set site_dbu [$site_master getWidth]
set pitch_dbu [expr { round($track_pitch * $dbu) }]
set residue_dbu [expr { round((2 * $track_offset - $part_width) * $dbu) % $pitch_dbu }]
set width_dbu [expr { round((2 * $part_width + $channel_width) * $dbu) }]
while { $width_dbu % $site_dbu != 0 || ($width_dbu - round($part_width * $dbu)) % $pitch_dbu != $residue_dbu } {
  incr width_dbu
}
set die_width [ord::dbu_to_microns $width_dbu]
set east_x [expr { $die_width - $part_width }]

# The die is held to its aspect ratio, and the strip takes the height that
# the two rows of partitions and the channel leave, down to whole rows so
# that the south row of partitions starts on a row edge.
set die_height [snap_up [expr { $die_width / $die_aspect_ratio }] $row_height]
set strip [expr { floor(($die_height - 2 * $part_height - $channel_width) / $row_height) * $row_height }]
if { $strip < $strip_height } {
  error [format "strip of %.3f um is under its %.3f um minimum" $strip $strip_height]
}
set north_y [expr { $die_height - $part_height }]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, strip %.3f um, channels %.3f and %.3f um" \
  $die_width $die_height $strip [expr { $east_x - $part_width }] [expr { $north_y - $strip - $part_height }]]

# Partition p stands in row p/2 and column p%2. The east column is mirrored,
# so that every partition has its loop pins at the inner end of its south edge.
set row_y [list $strip $north_y]
set column_x [list 0.0 $east_x]
set column_orient {R0 MY}
foreach name $partitions index {0 1 2 3} {
  set column [expr { $index % 2 }]
  place_macro -macro_name $name \
    -location [list [lindex $column_x $column] [lindex $row_y [expr { $index / 2 }]]] \
    -orientation [lindex $column_orient $column] -exact
}

# The middle gap of the strip spans the loop pins of the south row, where the
# north row's loop wires come down too, so that the choice and the slot chain
# take them straight from above. The base macros stand in two back-to-back
# pairs on either side of it, slots 1 and 2 facing the gap.
set loop_west 1e9
set loop_east -1e9
foreach name [lrange $partitions 0 1] {
  foreach iterm [[$block findInst $name] getITerms] {
    set port [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
    if { $port in $loop_ports } {
      set box [$iterm getBBox]
      set loop_west [expr { min($loop_west, [ord::dbu_to_microns [$box xMin]]) }]
      set loop_east [expr { max($loop_east, [ord::dbu_to_microns [$box xMax]]) }]
    }
  }
}
if { $loop_west > $loop_east } {
  error "no pins of $loop_ports on [lrange $partitions 0 1]"
}
# The pairs stand a gap apart, because the macros' full-area obstructions on
# M1 to M3 would otherwise sit 10 nm apart and break the spacing rule.
set macro_pitch [snap_up [expr { $macro_width + $macro_pair_gap }] $site_width]
set west_pair [snap_up [expr { $loop_west - $loop_gap_margin - 2 * $macro_pitch }] $site_width]
set east_pair [snap_up [expr { $loop_east + $loop_gap_margin }] $site_width]
set base_x [list $west_pair [expr { $west_pair + $macro_pitch }] $east_pair [expr { $east_pair + $macro_pitch }]]
set macro_y [snap_up $core_margin $macro_y_grid]
foreach name $base_macros x $base_x orient {R0 MY R0 MY} {
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $orient -exact
}

# Metadata macro east of the base pairs, past the south pins, with its pins
# facing west to the update logic
set south_start [expr { $east_pair + 2 * $macro_pitch + $south_pin_clearance }]
set south_end [expr { $south_start + $south_pin_span }]
set metadata_x [snap_up [expr { $south_end + $south_pin_clearance }] $site_width]
place_macro -macro_name [lindex $metadata_macros 0] -location [list $metadata_x $macro_y] \
  -orientation R0 -exact

foreach name [concat $partitions $base_macros $metadata_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Clock and reset come from the core spine at the northeast corner. They
# stand over the northeast partition, so they are M7 pins, in the middle of
# the gap between two pairs of M7 supply straps. The final revision takes
# all of the base revision's pins.
source $flow_dir/common/pins.tcl
source $flow_dir/top/straps.tcl
set straps [m7_straps]
set strap_pitch [dict get $straps pitch]
set pair_width [expr { 2 * $strap_m7_width + $strap_m7_spacing }]
set gap_start [expr { [dict get $straps offset] - $strap_m7_width / 2 + $pair_width }]
set gap [expr { round(($die_width - $clock_pin_inset - $gap_start - ($strap_pitch - $pair_width) / 2) / $strap_pitch) }]
set gap_middle [expr { $gap_start + $gap * $strap_pitch + ($strap_pitch - $pair_width) / 2 }]
set m7_pitch [ord::dbu_to_microns [[$tech findLayer $clock_pin_layer] getPitch]]
set clock_x [expr { $gap_middle + 4 * $m7_pitch }]
if { [info exists ::env(PIN_SOURCE)] } {
  puts "[copy_pins $::env(PIN_SOURCE)] pins as in $::env(PIN_SOURCE)"
} else {
  place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x $die_height] \
    -force_to_die_boundary
  place_pin -pin_name rst_n -layer $clock_pin_layer \
    -location [list [expr { $clock_x - 8 * $m7_pitch }] $die_height] -force_to_die_boundary

  # Every other port within the strip, since no horizontal wire may cross a
  # partition: west and east by interface, south between the base and
  # metadata macros.
  proc port_names { patterns } {
    set names {}
    foreach pin [get_ports $patterns] {
      lappend names [get_name $pin]
    }
    return $names
  }
  set strip_top [expr { $strip - $pin_margin }]
  set_io_pin_constraint -pin_names [port_names {req_* pred_*}] -region left:$pin_margin-$strip_top
  set_io_pin_constraint -pin_names [port_names {cfg_* scan_*}] -region right:$pin_margin-$strip_top
  set_io_pin_constraint -pin_names [port_names {upd_* fl_*}] -region bottom:$south_start-$south_end
  lassign $edge_pin_layers horizontal_layer vertical_layer
  place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -exclude top:*
}
write_pins $::env(RESULTS_DIR)/pins.txt

# Taps double as end caps, so every row piece in the channels has a tap at
# both ends. Rows stop a keep-out short of every partition and macro.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# No cells above the strip. A cell in the vertical channel could reach the
# strip or a partition's pins only by a jog over a partition, where the top
# has no horizontal layer, and cells in the horizontal channel split the loop
# logic between the strip and the channel, with an 85 um climb each way.
# The channels keep their wires on every layer, and a blockage keeps the
# placer in the strip. The rows above it go with their taps.
create_blockage -region [list 0 $strip $die_width $die_height]
proc above_strip { rect } {
  return [expr { [$rect yMin] >= [ord::microns_to_dbu $::strip] }]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $tap_master && [above_strip [$inst getBBox]] } {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if { [above_strip [$row getBBox]] } {
    odb::dbRow_destroy $row
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_stage
