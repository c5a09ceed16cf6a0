# Scan chains stitched by location after the first global placement. The
# flops are split by x into one group per chain, and each chain runs up and
# down columns of its group so that scan wires stay short. SDFH drives only
# QN, so the chains invert at every link. A chain never ends on a
# synchroniser's first stage, because its scan output would then be a crossing.

source [file dirname [file normalize [info script]]]/load.tcl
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

# flops in x order, split evenly between the chains
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if { $count < $scan_chains } {
  error "$count scan flops for $scan_chains chains"
}

# chain i takes the group nearest to its scan input, counted from the west
set inputs {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set input_x [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
  lappend inputs [list $chain $input_x]
}
set inputs [lsort -integer -index 1 $inputs]

set column [expr { round($scan_column_width * $dbu) }]
set scan_en [port_net scan_en]
for { set group 0 } { $group < $scan_chains } { incr group } {
  set chain [lindex $inputs $group 0]
  set first [expr { $group * $count / $scan_chains }]
  set last [expr { ($group + 1) * $count / $scan_chains - 1 }]

  # up one column and down the next
  set order {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set index [expr { $x / $column }]
    set key [expr { $index % 2 ? -$y : $y }]
    lappend order [list $inst $index $key]
  }
  set order [lsort -integer -index 2 $order]
  set order [lmap flop [lsort -integer -index 1 $order] { lindex $flop 0 }]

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

  # The scan output was tied low in the RTL. The port leaves the tie net for
  # a buffer from the last flop, and the tie cell goes if it drives nothing
  # else.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  set output [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $output
  if { $tied ne "NULL" && [llength [$tied getBTerms]] == 0 } {
    set ties {}
    set readers 0
    foreach iterm [$tied getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend ties [$iterm getInst]
      } else {
        incr readers
      }
    }
    if { $readers == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  puts "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

global_connect
save_stage
