# Picture of the change: the strip around the used spares, with the spares
# and the nets that the change routed anew or branched highlighted, the
# other nets and the layers above M4, which it leaves alone, hidden

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common/platform.tcl
read_lef $::env(PART_LEF)
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area: the used spares, with a margin
set file [open $::env(USED_SPARES)]
set used [lmap line [lrange [split [string trim [read $file]] \n] 1 end] { lindex $line 0 }]
close $file
set xs {}
set ys {}
foreach name $used {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr { 6 * $dbu }]
set area [list [expr { double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu }] \
  [expr { double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu }] \
  [expr { double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu }] \
  [expr { double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu }]]

proc draw { file area used nets } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach name $used {
    select -type Inst -name $name -highlight 0
  }
  foreach name $nets {
    select -type Net -name $name -highlight 1
  }
  save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $file
}

set nets {}
foreach list_file [list $::env(CHANGED_NETS) $::env(BRANCH_NETS)] {
  set file [open $list_file]
  foreach line [split [string trim [read $file]] \n] {
    if { $line ne "" } {
      lappend nets [lindex $line 0]
    }
  }
  close $file
}
gui::show [list draw $::env(IMAGE_FILE) $area $used $nets] false
