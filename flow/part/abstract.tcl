# Hand-off views of the routed partition at one corner: the timing view and
# the parasitics, and from the slow corner's session the LEF abstract and the
# netlist for the top's flat timing. Each corner gets a session of its own,
# because with several corners loaded every view takes the slow corner's
# clock-to-output.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/part/settings.tcl
read_db $::env(ABSTRACT_SOURCE)
source $platform_dir/setRC.tcl

set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
set name [[ord::get_db_block] getName]

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $abstract_dir/${name}_$corner.spef
read_spef $abstract_dir/${name}_$corner.spef

# The view is written without the driving cell on the inputs, which would
# otherwise be counted into every arc from the clock port.
set view_sdc $abstract_dir/view_$corner.sdc
set source [open $::env(SDC_FILE)]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${name}_$corner -cell_name $name $abstract_dir/${name}_$corner.lib
if { $corner eq "WC" } {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$name.lef
  write_verilog -remove_cells [concat $tap_master $fill_cells] $abstract_dir/$name.v
}
