# Spare flops and the clock tree. The spare stage puts each spare flop's
# clock pin on the level's clock net, so that every register is clocked from
# the start. Left there while the tree is built, the flops in the partition's
# compare channels and at the empty east end of its band, far from any
# register, lengthened the tree: the registers' spread grew from 13 and 17 ps
# to 21 and 27 ps, and the routed partition lost 10 to 18 ps of setup
# (run 016). So where spare_flops_in_tree is 0 the flops leave the clock net
# while the tree is built, as the register files do, and each then hangs on the leaf net of the ungated
# tree that clocks the register nearest to it, as one more sink of 0.6 fF. A
# change then finds its flop clocked with the registers around it.

# The spare flops' clock pins on the net, taken off it
proc take_spare_clocks { clock_net } {
  set taken {}
  foreach iterm [$clock_net getITerms] {
    if { [string match spare_* [[$iterm getInst] getName]] && [$iterm isInputSignal] } {
      lappend taken $iterm
    }
  }
  foreach iterm $taken {
    $iterm disconnect
  }
  return $taken
}

# Each pin on the leaf of the ungated tree that clocks the register nearest
# to it
proc hang_spare_clocks { iterms branches } {
  set sinks {}
  foreach branch $branches {
    foreach load [$branch getITerms] {
      if { [$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] } {
        lappend sinks [list $branch {*}[[$load getInst] getLocation]]
      }
    }
  }
  if { [llength $sinks] == 0 } {
    error "no leaf of the ungated tree clocks a register"
  }
  set farthest 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach sink $sinks {
      lassign $sink net sink_x sink_y
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $nearest eq "" || $distance < $nearest_distance } {
        set nearest $net
        set nearest_distance $distance
      }
    }
    $iterm connect $nearest
    set farthest [expr { max($farthest, $nearest_distance) }]
  }
  puts [format "%d spare flops hung on the ungated tree's leaves, each beside a register it clocks (at most %.1f um away)" \
    [llength $iterms] [ord::dbu_to_microns $farthest]]
}
