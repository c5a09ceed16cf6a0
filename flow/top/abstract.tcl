# Partition views for the top: a LEF abstract and a timing view of one corner.
# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow corner's clock-to-output.

source [file dirname [file dirname [file normalize [info script]]]]/part/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set library_corner [dict get {WC SS TC TT BC FF} $corner]
foreach vt {R L SL} {
  foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                   SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $vt $library_corner]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(ABSTRACT_SOURCE)
source $platform_dir/setRC.tcl

# The view is written without the driving cell on the inputs, which would
# otherwise be counted into every arc from the clock port.
set abstract_dir $::env(ABSTRACT_DIR)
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
read_sdc $view_sdc

# The netlist and the placement parasitics serve flat timing of the top.
set abstract_name [[ord::get_db_block] getName]
estimate_parasitics -placement -spef_file $abstract_dir/${abstract_name}_$corner.spef
write_verilog -remove_cells [list $tap_master] $abstract_dir/$abstract_name.v
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${abstract_name}_$corner -cell_name $abstract_name \
  $abstract_dir/${abstract_name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $abstract_dir/$abstract_name.lef
