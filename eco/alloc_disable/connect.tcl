# alloc_disable: CTRL bit 3 wired from spare cells into the released top
#
# The patch is found by query in the released database and mapped onto the
# strip's spare cells. A spare SDFHx1 holds the bit and gives its complement
# on QN. The next state is R & (A ? wdata[3] : bit), with A = EN & sel, where
# EN is the settings clock gate's enable (write or reset), sel the decode of
# word 0 and R the synchronised core reset, high out of reset. The read data
# of bit 3 gains sel & bit. The update's allocation pins that take the
# complement of writing (decide_valid & update_enable) take it ORed with the
# bit instead, which is the patched RTL's allocating = writing & !bit.

set eco_dir [file dirname [file normalize [info script]]]
source [file dirname [file dirname $eco_dir]]/flow/common/load.tcl
source [file dirname $eco_dir]/common/eco_procs.tcl

set start $::env(ECO_START)
set reports $::env(REPORTS_DIR)
read_db $start
read_sdc $::env(SDC_FILE)
source $::platform_dir/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
}
set block [ord::get_db_block]

# patch points
set decide_valid [find_one_inst {u_update.decide_valid*}]
set update_enable [find_one_inst {u_config.control\[1\]*}]
set not_writing [find_gate_of_flops [list $decide_valid $update_enable] OR2]
set alloc_flops [find_insts {u_update.wr_alloc\[*\]*}]
if { [llength $alloc_flops] != 16 } {
  error "expected 16 allocation flops, found [llength $alloc_flops]"
}
set alloc_loads [split_loads $not_writing $alloc_flops 0]
if { [llength $alloc_loads] == 0 } {
  error "no load of [$not_writing getName] reaches only the allocation flops"
}

# the nets to gate, each with its polarity and the pins that move
set alloc_points [dict create]
foreach load $alloc_loads {
  lassign $load iterm polarity
  dict lappend alloc_points [[$iterm getNet] getName] [list $iterm $polarity]
}

# The routing that the ECO may use, and the level above which no wire may
# go or come.
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

set read_flop [find_one_inst {u_config_port.cfg_rdata\[3\]*}]
set read_pin [or_input [$read_flop findITerm D] $top_level]
set read_old [$read_pin getNet]

set not_select [find_address_decode {cfg_addr[2] cfg_addr[3] cfg_addr[4] cfg_addr[5] cfg_addr[6] cfg_addr[7]}]
set enable [[[find_one_inst u_config.u_settings_gate.u_icg] findITerm ENA] getNet]
set write_data [buffered_port_net {cfg_wdata[3]}]
set reset_sync [find_one_inst {u_core_reset.sync_rst_n*}]

puts "not writing [$not_writing getName], allocation pins by net:"
dict for {name loads} $alloc_points {
  puts "  $name ([expr { [lindex $loads 0 1] ? {high} : {low} } ] to write): [join [lmap load $loads { pin_name [lindex $load 0] }] {, }]"
}
puts "read data [pin_name $read_pin] on [$read_old getName], word 0 decode (inverted) [$not_select getName]"
puts "enable [$enable getName], write data [$write_data getName]"

# spares, nearest first
set strip_spares [lsort [lmap inst [$block getInsts] {
  if { ![string match spare_strip_* [$inst getName]] } { continue }
  set inst
}]]
set used {}
set control_point [centroid [list [find_one_inst u_config.u_settings_gate.u_icg] $read_flop \
  [[driver_iterm $not_select] getInst] [[driver_iterm $write_data] getInst]]]
set flop [take_spare SDFHx1 $control_point]
set flop_point [inst_center $flop]
set bit_inverter [take_spare INVx1 $flop_point]
set select_inverter [take_spare INVx1 $flop_point]
set load_gate [take_spare AND2x2 $flop_point]
set hold_gate [take_spare NOR2x1 $flop_point]
set mux_gate [take_spare AO21x1 $flop_point]
set reset_gate [take_spare AND2x2 $flop_point]
set read_gate [take_spare AO22x1 [inst_center [$read_pin getInst]]]
set alloc_gates [dict create]
dict for {name loads} $alloc_points {
  set polarity [lindex $loads 0 1]
  set point [centroid [lmap load $loads { [lindex $load 0] getInst }]]
  dict set alloc_gates $name [take_spare [expr { $polarity ? "AND2x2" : "OR2x2" }] $point]
}

# the reset copy nearest the flop, high out of reset
set reset_run [nearest_polarity_net $reset_sync QN 1 $flop_point]
puts "reset (high out of reset) [$reset_run getName]"

# scan: the flop joins the clk chain behind the nearest clk flop
lassign [scan_neighbour $flop_point] scan_previous scan_next
puts "scan: [$scan_previous getName] -> [$flop getName] -> [$scan_next getName]"

# slack through every pin that the change joins or loads, before
set gated_loads [concat {*}[lmap name [dict keys $alloc_points] { net_loads [[ord::get_db_block] findNet $name] }]]
set touched_pins [concat $gated_loads [list $read_pin] \
  [net_loads $not_writing] [net_loads $read_old] [net_loads $not_select] [net_loads $enable] \
  [net_loads $write_data] [net_loads $reset_run] \
  [list [$scan_next findITerm SI]] [net_loads [[$scan_previous findITerm QN] getNet]] \
  [net_loads [[$scan_next findITerm SE] getNet]]]
set touched_pins [lsort -unique $touched_pins]
write_pin_slack $reports/eco.before.slack.rpt $touched_pins

# netlist edits
set net_snapshot [snapshot_nets]
set scan_in [[$scan_next findITerm SI] getNet]
set bit_inverted [new_net eco_alloc_disable_n]
set bit [new_net eco_alloc_disable]
set select [new_net eco_ctrl_select]
set load [new_net eco_ctrl_load]
set hold [new_net eco_alloc_disable_hold]
set next [new_net eco_alloc_disable_mux]
set next_reset [new_net eco_alloc_disable_next]
set read_new [new_net eco_read_data_3]

rewire $flop D $next_reset
rewire $flop QN $bit_inverted
rewire $flop SE [[$scan_next findITerm SE] getNet]
rewire $flop SI $scan_in
rewire $scan_next SI $bit_inverted

rewire $bit_inverter A $bit_inverted
rewire $bit_inverter Y $bit
rewire $select_inverter A $not_select
rewire $select_inverter Y $select
rewire $load_gate A $enable
rewire $load_gate B $select
rewire $load_gate Y $load
rewire $hold_gate A $load
rewire $hold_gate B $bit_inverted
rewire $hold_gate Y $hold
rewire $mux_gate A1 $load
rewire $mux_gate A2 $write_data
rewire $mux_gate B $hold
rewire $mux_gate Y $next
rewire $reset_gate A $reset_run
rewire $reset_gate B $next
rewire $reset_gate Y $next_reset

# read data: (sel & bit) | (old & 1), the second input pair's tie kept high
rewire $read_gate A1 $select
rewire $read_gate A2 $bit
rewire $read_gate B1 $read_old
rewire $read_gate Y $read_new
tie_high $read_gate B2
rewire [$read_pin getInst] [[$read_pin getMTerm] getName] $read_new

# Allocation gating: a net that is low to write gets the bit ORed in, one
# that is high to write gets the bit's complement ANDed in, for the moved
# pins only.
set gate_index 0
dict for {name loads} $alloc_points {
  set polarity [lindex $loads 0 1]
  set gate [dict get $alloc_gates $name]
  set gated [new_net eco_allocating_$gate_index]
  incr gate_index
  rewire $gate A [[ord::get_db_block] findNet $name]
  rewire $gate B [expr { $polarity ? $bit_inverted : $bit }]
  rewire $gate Y $gated
  foreach load $loads {
    set iterm [lindex $load 0]
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $gated
  }
}

write_change $top_level $touched_pins $reports
