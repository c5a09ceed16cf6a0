# Layout picture of a stage, drawn from its DEF

source [file dirname [file normalize [info script]]]/platform.tcl
read_def $::env(DEF_FILE)

# cells, macros and pins over the M5 and M6 straps
proc draw { file } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer {M1 M2 M3 V1 V2 V3 V4 V5} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -resolution $::image_resolution $file
}

# um per pixel
set image_resolution 0.08
if { [info exists ::env(IMAGE_RESOLUTION)] } {
  set image_resolution $::env(IMAGE_RESOLUTION)
}

gui::show "draw $::env(IMAGE_FILE)" false
