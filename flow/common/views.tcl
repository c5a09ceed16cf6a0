# Hand-off views of one routed level at one corner, or its constraints of one mode

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl

# The top's partitions are timed on their own view of the same corner.
if { [info exists ::env(PART_LIB)] } {
  read_liberty $::env(PART_LIB)
}
read_db $::env(VIEW_LAYOUT)
read_spef $::env(VIEW_SPEF)
set name [[ord::get_db_block] getName]
set ::clock_tree_built 1

# constraints of the mode that SIGNOFF_MODE names, with the port budgets'
# reference pin taken at this corner
if { [info exists ::env(VIEW_SDC)] } {
  read_sdc $::env(SDC_FILE)
  report_worst_slack -max
  report_worst_slack -min
  write_sdc $::env(VIEW_SDC)
}

# The timing view is written without the driving cell on the inputs, which
# would otherwise be counted into every arc from the clock port.
if { [info exists ::env(VIEW_LIB)] } {
  set corner $::env(VIEW_CORNER)
  set view_sdc $::env(VIEW_WORK)/view_$corner.sdc
  set source [open $::env(SDC_FILE)]
  set target [open $view_sdc w]
  foreach line [split [read $source] "\n"] {
    if { ![regexp {^\s*set_driving_cell\M} $line] } {
      puts $target $line
    }
  }
  close $source
  close $target
  read_sdc $view_sdc
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_LIB)
}

if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
