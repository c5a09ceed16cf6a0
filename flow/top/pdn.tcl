# Top power grid. Rails and M5/M6 straps feed the strip, and M7 straps run
# over the whole die as the top's supply pins. The M7 straps land on the
# partitions' M6 supply pins, a VDD and VSS pair astride each partition's
# centre line, and M5 straps on the register files' M4 supply stripes.

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
load_stage 3_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
source $flow_dir/top/straps.tcl
set straps [m7_straps]
puts [format "M7 straps: pitch %.3f um, offset %.3f um, centre lines at %s um, %.3f um off at the east column" \
  [dict get $straps pitch] [dict get $straps offset] [dict get $straps centres] [dict get $straps miss]]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch [dict get $straps pitch] -offset [dict get $straps offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# register files
define_pdn_grid -name macros -macro -cells $register_files -voltage_domains CORE \
  -orient {R0 MY} -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 {*}$macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# partitions
define_pdn_grid -name partitions -macro -cells {bpu_part} -voltage_domains CORE \
  -orient {R0 MY} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen

# every supply pin on a net, and both nets joined up
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $loose] } {
  error "supply pins on no net: [lrange $loose 0 9]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
