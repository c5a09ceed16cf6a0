# port_reset: the register port reset synchronised into clk, from spare cells
#
# Two spare SDFHx1 flops make the synchroniser, with the core reset ahead of
# each D as in the design's own synchronisers: D = NOR(!port, !R) and
# NOR(!stage, !R), where R is the synchronised core reset, high out of
# reset, and the flops' QN give the complements. Every functional load of the
# request synchroniser's QN takes QN | !running instead, through an OR2, so
# the request reads low on the clk side while the port reset lasts. The two
# flops join the clk scan chain one behind the other.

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
set request_flop [find_one_inst {u_config_port.u_request_sync.sync_out*}]
set request_inverted [[$request_flop findITerm QN] getNet]
set request_loads [lmap iterm [net_loads $request_inverted] {
  if { [[$iterm getMTerm] getName] eq "SI" } { continue }
  set iterm
}]
if { [llength $request_loads] == 0 } {
  error "no functional load on [$request_inverted getName]"
}
set port_flop [find_one_inst {u_config_port.u_port_reset.sync_rst_n*}]
set reset_sync [find_one_inst {u_core_reset.sync_rst_n*}]

set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer $::env(ECO_TOP_LAYER)
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

# Spares still free, nearest first. The base ECO's spares keep their names,
# so a spare counts as taken once any output drives a load.
set strip_spares {}
foreach inst [$block getInsts] {
  if { ![string match spare_strip_* [$inst getName]] } {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
      set free 0
    }
  }
  if { $free } {
    lappend strip_spares $inst
  }
}
set strip_spares [lsort $strip_spares]
puts "[llength $strip_spares] spares free"
set used {}
set load_point [centroid [lmap iterm $request_loads { $iterm getInst }]]
set sync_point [centroid [list $request_flop $port_flop]]

# Both flops come from one group, the nearest that still has two free.
set flops_by_group [dict create]
foreach inst $strip_spares {
  if { [string match SDFHx1_* [[$inst getMaster] getName]] && [regexp {^spare_strip_(g[0-9]+)_} [$inst getName] -> group] } {
    dict lappend flops_by_group $group $inst
  }
}
set pair_point ""
dict for {group flops} $flops_by_group {
  if { [llength $flops] < 2 } {
    continue
  }
  set point [inst_center [lindex $flops 0]]
  if { $pair_point eq "" || [distance $point $sync_point] < [distance $pair_point $sync_point] } {
    set pair_point $point
  }
}
if { $pair_point eq "" } {
  error "no group has two free spare flops"
}
set stage_flop [take_spare SDFHx1 $pair_point]
set running_flop [take_spare SDFHx1 [inst_center $stage_flop]]
set stage_gate [take_spare NOR2x1 [inst_center $stage_flop]]
set running_gate [take_spare NOR2x1 [inst_center $running_flop]]
set request_gate [take_spare OR2x2 $load_point]

# the port reset's complement and the core reset's, low out of reset
set port_inverted [nearest_polarity_net $port_flop QN 0 [inst_center $stage_flop]]
set reset_inverted [nearest_polarity_net $reset_sync QN 0 [inst_center $stage_flop]]
if { $port_inverted eq "NULL" || $reset_inverted eq "NULL" } {
  error "no complement of the port reset or of the core reset found"
}
puts "request [$request_inverted getName] (inverted), loads: [join [lmap iterm $request_loads { pin_name $iterm }] {, }]"
puts "port reset (inverted) [$port_inverted getName], core reset (inverted) [$reset_inverted getName]"

# scan: both flops join the clk chain behind the nearest clk flop
lassign [scan_neighbour [inst_center $stage_flop]] scan_previous scan_next
puts "scan: [$scan_previous getName] -> [$stage_flop getName] -> [$running_flop getName] -> [$scan_next getName]"

# slack through every pin that the change joins or loads, before
set touched_pins [concat $request_loads [net_loads $port_inverted] [net_loads $reset_inverted] \
  [list [$scan_next findITerm SI]] [net_loads [[$scan_previous findITerm QN] getNet]] \
  [net_loads [[$scan_next findITerm SE] getNet]]]
set touched_pins [lsort -unique $touched_pins]
write_pin_slack $reports/eco.before.slack.rpt $touched_pins

# netlist edits
set net_snapshot [snapshot_nets]
set scan_in [[$scan_next findITerm SI] getNet]
set scan_enable [[$scan_next findITerm SE] getNet]
set stage_next [new_net eco_port_stage_next]
set stage_inverted [new_net eco_port_stage_n]
set running_next [new_net eco_port_running_next]
set running_inverted [new_net eco_port_running_n]
set active_inverted [new_net eco_request_active_n]

rewire $stage_gate A $port_inverted
rewire $stage_gate B $reset_inverted
rewire $stage_gate Y $stage_next
rewire $stage_flop D $stage_next
rewire $stage_flop QN $stage_inverted
rewire $stage_flop SE $scan_enable
rewire $stage_flop SI $scan_in

rewire $running_gate A $stage_inverted
rewire $running_gate B $reset_inverted
rewire $running_gate Y $running_next
rewire $running_flop D $running_next
rewire $running_flop QN $running_inverted
rewire $running_flop SE $scan_enable
rewire $running_flop SI $stage_inverted
rewire $scan_next SI $running_inverted

# the request, low while the port reset lasts
rewire $request_gate A $request_inverted
rewire $request_gate B $running_inverted
rewire $request_gate Y $active_inverted
foreach iterm $request_loads {
  rewire [$iterm getInst] [[$iterm getMTerm] getName] $active_inverted
}

write_change $top_level $touched_pins $reports
