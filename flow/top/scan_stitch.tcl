# The top's own scan chains, one per clock, stitched by location after the
# first global placement. The partitions' chains pass through their own pins
# in the netlist and are left alone. Each chain starts at the east edge, where
# its scan ports are, runs west through the south half of its flops and back
# east through the north half, up and down columns on the way. SDFH drives
# only QN, so the chain inverts at every link.

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
load_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master ([$inst getName])"
    }
  }
  error "clock of [[$iterm getInst] getName] is deeper than 32 cells"
}

# flops by clock
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set clock [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domain_flops $clock [list $inst $x $y]
  }
}
set chained 0
foreach {chain clock} $scan_chains {
  if { [dict exists $domain_flops $clock] } {
    incr chained [llength [dict get $domain_flops $clock]]
  }
}
set total 0
dict for {clock flops} $domain_flops {
  incr total [llength $flops]
}
if { $chained != $total } {
  error "scan flops by clock: [dict map {clock flops} $domain_flops {llength $flops}], not all on a chain"
}

set die [$block getDieArea]
set east [$die xMax]
set column [expr { round($scan_column_width * $dbu) }]
set scan_en [port_net scan_en]
foreach {chain clock} $scan_chains {
  if { ![dict exists $domain_flops $clock] } {
    error "no scan flops on $clock for chain $chain"
  }
  set flops [dict get $domain_flops $clock]

  # south half westwards, north half eastwards, serpentine by column
  set middle_y [lindex [lsort -integer [lmap flop $flops { lindex $flop 2 }]] [expr { [llength $flops] / 2 }]]
  set order {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr { ($east - $x) / $column }]
    if { $y >= $middle_y && [llength $flops] > 1 } {
      set index [expr { 2 * ($east / $column + 1) - $index }]
    }
    set key [expr { $index % 2 ? -$y : $y }]
    lappend order [list $inst $index $key]
  }
  set order [lsort -integer -index 2 $order]
  set order [lmap flop [lsort -integer -index 1 $order] { lindex $flop 0 }]

  # A chain never ends on a synchroniser's first stage, whose scan output
  # would otherwise be a clock crossing.
  set end [expr { [llength $order] - 1 }]
  while { $end > 0 && [string match $sync_first_stage [[lindex $order $end] getName]] } {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  if { [string match $sync_first_stage [[lindex $order end] getName]] } {
    error "chain $chain can only end on a synchroniser's first stage"
  }

  set link [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect $link
    set link [pin_net $inst QN]
  }

  # The scan output was tied low in the RTL. The port leaves its tie net for a
  # buffer from the last flop, and a tie cell left with no load goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if { $tie_net ne "NULL" } {
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], which is no tie cell"
      }
    }
    $port disconnect
    if { [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set output [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $output
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  puts "chain $chain on $clock: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

global_connect
save_stage
