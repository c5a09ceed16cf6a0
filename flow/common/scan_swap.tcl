# Scan flop swap: each DFFHQN becomes the SDFH of the same drive and Vt.
# SDFH has only QN too, so D, CLK and QN keep their nets; SE and SI are
# joined when the chains are stitched. Flops with an asynchronous reset have
# no scan twin and stay as they are.

source [file dirname [file normalize [info script]]]/load.tcl
load_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> flop vt] } {
    if { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
      lappend left "[$inst getName] ($master)"
    }
    continue
  }
  set scan [$db findMaster [dict get $scan_flops $flop]_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  incr swapped
}
puts "scan flops: $swapped"
puts "flops without a scan twin: [llength $left]"
foreach flop $left {
  puts "  $flop"
}

save_stage
