# Partition floorplan: outline, macro row, pins, and taps with the macros'
# keep-outs.
# The register files stand upright in one row along the north edge. Each
# table's two ways face each other across a channel that takes the table's
# compares, the checkpoint pair sits at the west end off the loop, and all
# pins are on the south edge with the loop pins and the clock at the east end.

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl

read_verilog $::env(RESULTS_DIR)/synth/results/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# macros by name
set ways [dict create]
set checkpoints [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp $table_macro_pattern $name -> table way] } {
    dict set ways $table $way $inst
  } elseif { [regexp $checkpoint_macro_pattern $name -> index] } {
    dict set checkpoints $index $inst
  } else {
    error "macro $name is neither a table way nor a checkpoint"
  }
}
set tables [dict size $ways]
if { $tables < 3 || $tables > 5 || [dict size $checkpoints] != 2 } {
  error "found $tables tables and [dict size $checkpoints] checkpoint macros"
}
dict for {table pair} $ways {
  if { [lsort [dict keys $pair]] ne {0 1} } {
    error "table $table has ways [dict keys $pair]"
  }
}

proc micron { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# outline
lassign [dict get $part_outline $tables] die_width die_height
set table_master [[dict get $ways 0 0] getMaster]
set macro_width [micron [$table_master getWidth]]
set table_height [micron [$table_master getHeight]]

# The core is whole rows, and the tables stand a keep-out below its top.
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set row_height [micron [$site_master getHeight]]
set rows [expr { int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6)) }]
set core_top [expr { $core_margin + $rows * $row_height }]
set macro_y [expr { floor(($core_top - $macro_halo_y - $table_height) / $macro_pin_pitch + 1e-6) * $macro_pin_pitch }]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $die_width - $core_margin }] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# macro row, west to east: checkpoints, then tables 0 to T-1. The shorter
# checkpoints are aligned at the top, on an M4 track, so that the space below
# them joins the logic band.
set pairs [list [list [dict get $checkpoints 0] [dict get $checkpoints 1]]]
for { set table 0 } { $table < $tables } { incr table } {
  lappend pairs [list [dict get $ways $table 0] [dict get $ways $table 1]]
}
set row_top [expr { $macro_y + $table_height }]
set x [expr { $core_margin + $row_west_margin }]
foreach pair $pairs {
  lassign $pair west east
  set height [micron [[$west getMaster] getHeight]]
  set y [expr { floor(($row_top - $height) / $macro_pin_pitch) * $macro_pin_pitch }]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  set channel_x [expr { $x + $macro_width }]
  set east_x [expr { $channel_x + $way_channel }]
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
  set x [expr { $east_x + $macro_width + $pair_gap }]
}
if { $x - $pair_gap + $macro_halo_x > $die_width - $core_margin } {
  error "macro row ends at $x um, beyond the core"
}
foreach inst [concat {*}$pairs] {
  $inst setPlacementStatus FIRM
}

# Pins on the south edge: clock and loop pins at the east end, the rest
# beside them. The final revision takes the base revision's pins.
source $flow_dir/common/pins.tcl
if { [info exists ::env(PIN_SOURCE)] } {
  puts "[copy_pins $::env(PIN_SOURCE)] pins as in $::env(PIN_SOURCE)"
} else {
  set loop_names {}
  foreach port $loop_ports {
    foreach pin [get_ports $port*] {
      lappend loop_names [get_name $pin]
    }
  }
  set other_names {}
  foreach pin [all_inputs] {
    set name [get_name $pin]
    if { $name ne $clock_port && $name ni $loop_names } {
      lappend other_names $name
    }
  }
  foreach pin [all_outputs] {
    set name [get_name $pin]
    if { $name ni $loop_names } {
      lappend other_names $name
    }
  }
  set east_end [expr { $die_width - $pin_edge_margin }]
  set loop_start [expr { $east_end - $loop_pin_span }]
  place_pin -pin_name $clock_port -layer $pin_layer -location [list $east_end 0] -force_to_die_boundary
  set_io_pin_constraint -pin_names $loop_names -region bottom:$loop_start-[expr { $east_end - 1.0 }]
  set_io_pin_constraint -pin_names $other_names -region bottom:$pin_edge_margin-$loop_start
  place_pins -hor_layers M4 -ver_layers $pin_layer \
    -exclude top:* -exclude left:* -exclude right:*
}
write_pins $::env(RESULTS_DIR)/pins.txt

# Taps double as end caps, so each row piece beside a macro, however short,
# has a tap at both ends.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_stage
