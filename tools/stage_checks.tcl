# Runs one layout stage under laypnr --no-guess, which stops on a constraint
# that matches nothing, and ends the stage on the checks named here: every
# register clocked and every endpoint constrained, the supply grid joined
# and every supply pin on it (where the cells stand on their rows), and a
# legal placement, macros included.

set checks {
  2_floorplan    {clocked timed}
  3_scan_swap    {clocked}
  4_pdn          {clocked power_grid}
  5_global_place {clocked}
  6_scan_stitch  {clocked timed}
  7_place        {clocked timed power_grid placement}
}
check_run [dict get $checks $::env(STAGE)]
source $::env(STAGE_SCRIPT)
