# Slack through the pins that the change joins or loads, in one layout (the
# released top or the changed one) at both corners, in one mode

set eco_dir [file dirname [file normalize [info script]]]
source [file dirname [file dirname $eco_dir]]/flow/common/load.tcl
source $eco_dir/eco_procs.tcl

read_db $::env(SLACK_LAYOUT)
read_sdc $::env(SDC_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(SLACK_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
}

set file [open $::env(PIN_LIST)]
set names [split [string trim [read $file]] \n]
close $file
set out [open $::env(SLACK_REPORT) w]
foreach name $names {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    puts $out "$name absent absent"
    continue
  }
  puts $out "$name [slack_ps [get_property $pin slack_max]] [slack_ps [get_property $pin slack_min]]"
}
close $out
