# Clock tree of the top, with the partitions balanced against its registers,
# and setup and hold repair at both corners

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
source [file dirname [file normalize [info script]]]/reports.tcl
load_stage 7_place
stage_checks {clocked timed power_grid placement}

set db [ord::get_db]
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs
detailed_placement

# register files and partitions off the clock net
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clocks [dict create]
set partition_clocks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master getName] eq "bpu_part" } {
    lappend partition_clocks $iterm
  } elseif { [$master isBlock] } {
    dict lappend macro_clocks [$iterm getInst] $iterm
  }
}
if { [llength $partition_clocks] != 4 } {
  error "found [llength $partition_clocks] partition clock pins on $clock_port"
}
foreach iterm [concat $partition_clocks {*}[dict values $macro_clocks]] {
  $iterm disconnect
}

# spare flops off the clock net too, unless the tree is built to them
# (spare_flops_in_tree, flow/common/spare_clocks.tcl)
source $flow_dir/common/spare_clocks.tcl
set spare_clocks [expr { $spare_flops_in_tree ? {} : [take_spare_clocks $clock_net] }]

# register tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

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

proc branch_arrival { net } {
  return [arrival [[[$net getFirstOutput] getInst] getName]/Y]
}

proc registers_mean {} {
  return [mean [lmap pin [dict get [clock_sinks] registers] { clock_arrival $pin slow }]]
}

proc place_near { inst x y } {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc new_buffer { master name x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_near $inst $x $y
  return $inst
}

# A net that shares its name with its driver was read without parasitics by
# the sign-off extraction, so clock nets take a suffix.
proc new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# one leaf buffer for each register file, beside its clock pins, first on the
# nearest branch to measure the leaf's own delay
set leaves [dict create]
dict for {inst iterms} $macro_clocks {
  set name [[$inst getMaster] getName]_clock_[dict size $leaves]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [new_clock_net $name]
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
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

set register_arrival [registers_mean]
set target [expr { $register_arrival - $macro_clock_lead }]
puts [format "registers: mean arrival %.1f ps at the slow corner; register files aimed at %.1f ps" \
  $register_arrival $target]

# then on the branch that comes closest to the aim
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

  # Near a macro whose neighbours all sit behind clock gates, the ungated
  # branches can all be early. The leaf then gets delay buffers in front of
  # it while that brings it closer to the aim.
  set delays 0
  while { $delays < $clock_delay_limit && [arrival $pin] < $target - $macro_match_limit } {
    set before [arrival $pin]
    set input [$buffer findITerm A]
    set source [$input getNet]
    lassign [$input getAvgXY] found x y
    set delay [new_buffer $clock_delay_buffer [$buffer getName]_delay_$delays \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set delay_net [new_clock_net [$buffer getName]_delay_$delays]
    $input disconnect
    $input connect $delay_net
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $delay_net
    estimate_parasitics -placement
    if { abs([arrival $pin] - $target) > abs($before - $target) } {
      $input disconnect
      $input connect $source
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      estimate_parasitics -placement
      break
    }
    incr delays
  }
  puts [format "%s: on %s behind %d delay buffers, clock at %.1f ps" [$inst getName] [$best getName] \
    $delays [arrival $pin]]
}

# Partition trunk, off the port net. The trunk buffer stands at the top of
# the strip midway between the four clock pins, and each leaf in the strip
# below its partition's pin, the north row's in the mouth of the channel.
set pin_x {}
set pin_y {}
foreach iterm $partition_clocks {
  lassign [$iterm getAvgXY] found x y
  lappend pin_x [ord::dbu_to_microns $x]
  lappend pin_y [ord::dbu_to_microns $y]
}
set south_y [tcl::mathfunc::min {*}$pin_y]
set middle_x [mean $pin_x]

# The trunk leaves the tree after its first buffer, which the port's long
# climb to the strip drives. Loaded at the port itself, that climb took some
# 75 ps more to every register.
set tap_net $clock_net
set port_loads {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend port_loads [$iterm getInst]
  }
}
if { [llength $port_loads] == 1 && [[[lindex $port_loads 0] getMaster] getName] in $tree_buffers } {
  set tap_net [[[lindex $port_loads 0] findITerm Y] getNet]
}
puts "partition trunk on [$tap_net getName]"
set trunk [new_buffer $partition_trunk_buffer partition_clock_trunk $middle_x \
  [expr { $south_y - $partition_buffer_inset }]]
[$trunk findITerm A] connect $tap_net
set trunk_net [new_clock_net partition_clock_trunk]
[$trunk findITerm Y] connect $trunk_net

set partition_leaves {}
foreach iterm $partition_clocks x $pin_x y $pin_y {
  set name [[$iterm getInst] getName]_clock
  if { $y > $south_y + 1.0 } {
    set x $middle_x
  }
  set leaf [new_buffer [lindex $partition_leaf_buffers end] ${name}_buffer $x \
    [expr { $south_y - $partition_buffer_inset }]]
  [$leaf findITerm A] connect $trunk_net
  set leaf_net [new_clock_net $name]
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  lappend partition_leaves $leaf $iterm
}
detailed_placement
estimate_parasitics -placement

proc partition_arrivals {} {
  return [lmap {leaf iterm} $::partition_leaves { arrival [partition_pin $iterm] }]
}

# Leaves matched to the latest pin with every leaf at full size, which is a
# north pin at the end of its climb: each other leaf takes the size that
# comes closest to it, a north leaf north_clock_estimate ps later.
# A leaf that stays early by more than the limit at its smallest size gets a
# delay buffer in front of it, and is sized again.
set aim [tcl::mathfunc::max {*}[partition_arrivals]]
foreach {leaf iterm} $partition_leaves {
  set pin_aim [expr { $aim + ([north_pin $iterm] ? $north_clock_estimate : 0.0) }]
  set error [size_leaf $leaf $iterm $pin_aim {estimate_parasitics -placement}]
  if { $error < -$partition_match_limit } {
    set input [$leaf findITerm A]
    lassign [$input getAvgXY] found x y
    set delay [new_buffer $clock_delay_buffer [$leaf getName]_delay \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set delay_net [new_clock_net [$leaf getName]_delay]
    $input disconnect
    $input connect $delay_net
    [$delay findITerm A] connect $trunk_net
    [$delay findITerm Y] connect $delay_net
    set error [size_leaf $leaf $iterm $pin_aim {estimate_parasitics -placement}]
  }
  puts [format "%s: %s, clock at %.1f ps" [partition_pin $iterm] [[$leaf getMaster] getName] \
    [arrival [partition_pin $iterm]]]
}
detailed_placement
estimate_parasitics -placement

# The partitions' registers' mean insertion at the slow corner, from the
# partition flow's clock report, is the top's registers' aim.
set report [open $::env(PART_CLOCK_REPORT)]
set offset ""
foreach line [split [read $report] "\n"] {
  if { [regexp {^slow\s+registers\s+\d+\s+\S+\s+(\S+)} $line -> mean] } {
    set offset $mean
  }
}
close $report
if { $offset eq "" } {
  error "no slow corner figures in $::env(PART_CLOCK_REPORT)"
}

# Delay chain: the loads of the port net that belong to the early side move
# behind one more buffer at a time, until the two sides meet within half a
# buffer.
proc side_offset {} {
  return [expr { [registers_mean] - [mean [partition_arrivals]] - $::offset }]
}

set error [side_offset]
puts [format "partition pins at %.1f ps, top registers at %.1f ps, %.1f ps off the aim of %.1f" \
  [mean [partition_arrivals]] [registers_mean] $error $offset]
set register_roots {}
foreach iterm [$tap_net getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] ne $trunk } {
    lappend register_roots $iterm
  }
}
set chain 0
set step 0.0
while { $chain < $clock_delay_limit } {
  if { $error > 0 } {
    set loads [list [$trunk findITerm A]]
  } else {
    set loads $register_roots
  }
  set source [[lindex $loads 0] getNet]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set delay [new_buffer $clock_delay_buffer clock_delay_$chain \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set delay_net [new_clock_net clock_delay_$chain]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $delay_net
  estimate_parasitics -placement
  set next [side_offset]
  set step [expr { abs($next - $error) }]
  incr chain
  puts [format "delay buffer %d on the %s side: %.1f ps off" $chain \
    [expr { $error > 0 ? "partition" : "register" }] $next]

  # one buffer too far goes back out
  if { ($next > 0) != ($error > 0) && abs($next) > abs($error) } {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    incr chain -1
    estimate_parasitics -placement
    break
  }
  set error $next
  if { abs($error) <= $step / 2 } {
    break
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "after %d delay buffers: partition pins at %.1f ps, top registers at %.1f ps, %.1f ps off" \
  $chain [mean [partition_arrivals]] [registers_mean] [side_offset]]

# Propagated clocks, with the port budgets moved to the mean arrival. The
# constraints set the output loads again, so the parasitics are estimated
# once more after them.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
global_connect

# reports
set reports $::env(REPORTS_DIR)/$::env(STAGE)
estimate_parasitics -placement
check_endpoints
report_top_clock $reports.clock.rpt
report_corners $reports
save_stage
