# Clock tree, and setup and hold repair at both corners against the tree's
# own arrivals. The register files' clock pins leave the clock net while the
# tree is built, since the tree builder would give them a tree of their own.
# Each then hangs on the ungated part of the register tree through a leaf
# buffer, on the branch that clocks it closest to macro_clock_lead ahead of
# the registers' mean arrival.

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
source [file dirname [file normalize [info script]]]/reports.tcl
load_stage 7_place

set db [ord::get_db]
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs
detailed_placement

# register files off the clock net
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clocks [dict create]
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    dict lappend macro_clocks [$iterm getInst] $iterm
  }
}
dict for {inst iterms} $macro_clocks {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# spare flops off the clock net too, unless the tree is built to them
# (spare_flops_in_tree, flow/common/spare_clocks.tcl)
source $flow_dir/common/spare_clocks.tcl
set spare_clocks [expr { $spare_flops_in_tree ? {} : [take_spare_clocks $clock_net] }]

# register tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)

# Nets of the tree that no clock gate lies ahead of, found from the clock
# port through the tree's own buffers
set tree_buffers [concat $clock_root_buffer $clock_buffers]
set branches {}
set queue [list $clock_net]
while { [llength $queue] } {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] getName] in $tree_buffers } {
      set branch [[$inst findITerm Y] getNet]
      lappend branches $branch
      lappend queue $branch
    }
  }
}

if { !$spare_flops_in_tree } {
  hang_spare_clocks $spare_clocks $branches
}

# early arrivals at the fast corner
proc arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc branch_arrival { net } {
  return [arrival [[[$net getFirstOutput] getInst] getName]/Y]
}

# one leaf buffer for each register file, beside its clock pins
set leaves [dict create]
dict for {inst iterms} $macro_clocks {
  set name [[$inst getMaster] getName]_clock_[dict size $leaves]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_buffer]
  set leaf [odb::dbNet_create $block $name]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # first on the nearest branch, to measure the leaf's own delay
  set nearest ""
  foreach branch $branches {
    lassign [[[$branch getFirstOutput] getInst] getLocation] branch_x branch_y
    set distance [expr { abs($branch_x - $x) + abs($branch_y - $y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $branch
      set nearest_distance $distance
    }
  }
  [$buffer findITerm A] connect $nearest
  dict set leaves $inst [list $buffer $nearest]
}
detailed_placement
estimate_parasitics -placement

# registers' mean arrival
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if { $cell ni $register_files && ![string match ICG* $cell] } {
    set sum [expr { $sum + [get_property $pin arrival_min_rise] }]
    incr count
  }
}
set target [expr { $sum / $count - $macro_clock_lead }]
puts [format "registers: %d clock pins, mean arrival %.1f ps; register files aimed at %.1f ps" \
  $count [expr { $sum / $count }] $target]

# Then on the branch that comes closest to the aim. The leaf's own delay
# grows with its distance from the branch, so the likeliest few branches are
# each tried and timed.
dict for {inst leaf} $leaves {
  lassign $leaf buffer branch
  set pin [$inst getName]/[[[lindex [dict get $macro_clocks $inst] 0] getMTerm] getName]
  set own_delay [expr { [arrival $pin] - [branch_arrival $branch] }]
  set ranked {}
  foreach candidate $branches {
    lappend ranked [list [expr { abs([branch_arrival $candidate] + $own_delay - $target) }] $candidate]
  }
  set best $branch
  set best_error [expr { abs([arrival $pin] - $target) }]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 $macro_clock_tries-1] {
    set candidate [lindex $candidate 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set error [expr { abs([arrival $pin] - $target) }]
    if { $error < $best_error } {
      set best $candidate
      set best_error $error
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "%s: on %s, clock at %.1f ps" [$inst getName] [$best getName] [arrival $pin]]
}
detailed_placement

# Propagated clocks, with the port budgets moved to the mean arrival. The
# constraints set the output loads again, so the parasitics are estimated
# once more after them.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
global_connect

# reports
set reports $::env(REPORTS_DIR)/$::env(STAGE)
estimate_parasitics -placement
report_clock_tree $reports.clock.rpt
report_corners $reports
save_stage
