# Runs one layout stage under laypnr --no-guess, which stops on a constraint
# that matches nothing, and ends the stage on the checks named here: every
# register clocked and every endpoint constrained, the supply grid joined
# and every supply pin on it (where the cells stand on their rows), a legal
# placement, macros included, and once routed, every net wired, no router
# violation and no antenna violation.

set checks {
  2_floorplan    {clocked timed}
  3_scan_swap    {clocked}
  4_pdn          {clocked power_grid}
  5_global_place {clocked}
  6_scan_stitch  {clocked timed}
  6_spares       {clocked timed}
  7_place        {clocked timed power_grid placement}
  8_cts          {clocked timed power_grid placement}
  9_global_route {clocked timed power_grid placement}
  10_route       {routed route_violations antennas}
  11_fill        {clocked timed power_grid placement routed route_violations antennas}
  final          {clocked timed power_grid placement routed route_violations antennas}
}
check_run [dict get $checks $::env(STAGE)]
source $::env(STAGE_SCRIPT)
