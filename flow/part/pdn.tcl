# Power grid for the macro row. Rails on M1 and M2 feed the cells, M5 and M6
# straps cover the block and the M6 straps are its supply pins. Over each
# register file a denser set of M5 straps lands on the macro's M4 supply
# stripes.

source [file dirname [file dirname [file normalize [info script]]]]/common/load.tcl
load_stage 3_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
define_pdn_grid -name macros -macro -cells $register_files -voltage_domains CORE \
  -orient {R0 MY} -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 {*}$macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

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
