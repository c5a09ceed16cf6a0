# Layout picture of a top stage, drawn from its DEF with the partitions as abstracts.
# The supply grid and the top's M7 are hidden, so that cells and macros show.

source [file dirname [file dirname [file normalize [info script]]]]/common/platform.tcl
read_lef $::env(PART_LEF)
read_def $::env(DEF_FILE)

# um per pixel
set image_resolution 0.1
if { [info exists ::env(IMAGE_RESOLUTION)] } {
  set image_resolution $::env(IMAGE_RESOLUTION)
}

save_image -resolution $image_resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} \
  $::env(IMAGE_FILE)
