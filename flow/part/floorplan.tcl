# Partition floorplan: outline, register files, pins, and taps with the
# macros' keep-outs.
# The tables stand upright in one row along the north edge, east-aligned, each
# table's two ways facing each other across a channel that takes the table's
# compares. The checkpoint pair is off the loop and stands at the southwest
# corner of the logic band. All pins are on the south edge, with the loop pins
# and the clock at the east end.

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

# table row, west to east, ending a margin inside the core's east edge
set pair_width [expr { 2 * $macro_width + $way_channel }]
set row_width [expr { $tables * ($pair_width + $pair_gap) - $pair_gap }]
set x [expr { floor(($die_width - $core_margin - $row_east_margin - $row_width) / $macro_pin_pitch + 1e-6) * $macro_pin_pitch }]
if { $x - $macro_halo_x < $core_margin } {
  error "table row starts at $x um, west of the core"
}
for { set table 0 } { $table < $tables } { incr table } {
  place_macro -macro_name [[dict get $ways $table 0] getName] -location [list $x $macro_y] -orientation MY
  set east_x [expr { $x + $macro_width + $way_channel }]
  place_macro -macro_name [[dict get $ways $table 1] getName] -location [list $east_x $macro_y] -orientation R0
  set x [expr { $east_x + $macro_width + $pair_gap }]
}

# Checkpoint pair at the southwest corner of the logic band, facing each other
# across a channel of their own, on an M4 track just above the core's bottom
set checkpoint_master [[dict get $checkpoints 0] getMaster]
set checkpoint_width [micron [$checkpoint_master getWidth]]
set checkpoint_height [micron [$checkpoint_master getHeight]]
set checkpoint_x [expr { $core_margin + $checkpoint_west_margin }]
set checkpoint_y [expr { ceil($core_margin / $macro_pin_pitch - 1e-6) * $macro_pin_pitch }]
set checkpoint_east [expr { $checkpoint_x + 2 * $checkpoint_width + $way_channel }]
if { $checkpoint_y + $checkpoint_height + 2 * $macro_halo_y > $macro_y } {
  error "checkpoint pair reaches the table row"
}
place_macro -macro_name [[dict get $checkpoints 0] getName] -location [list $checkpoint_x $checkpoint_y] -orientation MY
place_macro -macro_name [[dict get $checkpoints 1] getName] \
  -location [list [expr { $checkpoint_east - $checkpoint_width }] $checkpoint_y] -orientation R0

foreach inst [concat {*}[lmap pair [dict values $ways] { dict values $pair }] [dict values $checkpoints]] {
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
  set other_start [expr { $checkpoint_east + $macro_halo_x + $pin_edge_margin }]
  set_io_pin_constraint -pin_names $other_names -region bottom:$other_start-$loop_start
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
