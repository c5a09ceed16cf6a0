# Views, settings and the database of the stage before

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/$::env(FLOW_LEVEL)/settings.tcl

proc load_stage { previous } {
  read_db $::env(RESULTS_DIR)/$previous.odb
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {} {
  write_db $::env(RESULTS_DIR)/$::env(STAGE).odb
  write_def $::env(RESULTS_DIR)/$::env(STAGE).def
}
