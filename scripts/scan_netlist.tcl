# Netlist, bench instance and scan chains of one level's layout

set platform_dir $::env(PLATFORM_DIR)
set output_dir $::env(OUTPUT_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if { [info exists ::env(PART_LEF)] } {
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set design [$block getName]

# netlist without the cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output_dir/netlist.v

# Bench instance: clocks and scan ports to the bench, resets held off, every
# other input low and every other output open
set clock_ports {clk cfg_clk}
set reset_ports {rst_n cfg_rst_n}
set connections {}
foreach bterm [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getBTerms]] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  regexp {^([^\[]+)} [$bterm getName] -> port
  if { [dict exists $connections $port] } {
    continue
  }
  if { $port in $clock_ports || $port eq "scan_en" } {
    dict set connections $port $port
  } elseif { $port in {scan_in scan_out} } {
    set width [llength [lsearch -all -glob [lmap one [$block getBTerms] { $one getName }] "$port\\\[*"]]
    dict set connections $port "$port\[[expr { $width - 1 }]:0\]"
  } elseif { $port in $reset_ports } {
    dict set connections $port "1'b1"
  } elseif { [$bterm getIoType] eq "INPUT" } {
    dict set connections $port "'0"
  } else {
    dict set connections $port ""
  }
}
set instance [open $output_dir/dut.svh w]
puts $instance "$design dut ("
puts $instance [join [dict values [dict map {port signal} $connections { format "  .%s(%s)" $port $signal }]] ",\n"]
puts $instance ");"
close $instance

# Chains, traced from each scan input through buffers and inverters to the
# scan flops' SI pins and on from their QN. A partition's own chains are
# taken from its chain file, entered at its scan_in pin and left at the
# matching scan_out pin.
set part_chains [dict create]
if { [info exists ::env(PART_CHAINS)] } {
  set file [open $::env(PART_CHAINS)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line word chain length inversions
    if { $word ne "chain" || ![string is integer -strict $length] || ![string is integer -strict $inversions] } {
      error "unreadable chain line in $::env(PART_CHAINS): $line"
    }
    dict set part_chains $chain [list $length $inversions]
  }
  close $file
}

# Every chain element that the net reaches through buffers and inverters,
# with the inversions on the way
proc chain_loads { net inversions } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] } {
      if { $pin eq "SI" } {
        lappend found [list flop $inst $inversions]
      }
    } elseif { $master eq "bpu_part" } {
      if { [regexp {^scan_in\[(\d+)\]$} $pin -> chain] } {
        lappend found [list partition [list $inst $chain] $inversions]
      }
    } elseif { [regexp {^(BUF|HB|INV)} $master -> kind] } {
      set step [expr { $kind eq "INV" }]
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found {*}[chain_loads [$out getNet] [expr { $inversions + $step }]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

set chains [open $output_dir/chains.txt w]
set visited [dict create]
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set end ""
  while { $end eq "" } {
    if { $net eq "NULL" } {
      error "chain $chain is open after $length flops"
    }
    set loads [chain_loads $net 0]
    if { [llength $loads] != 1 } {
      error "chain $chain forks or stops after $length flops: [llength $loads] successors"
    }
    lassign [lindex $loads 0] kind object steps
    incr inversions $steps
    switch $kind {
      flop {
        if { [dict exists $visited [$object getName]] } {
          error "chain $chain meets [$object getName] a second time"
        }
        dict set visited [$object getName] $chain
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      partition {
        lassign $object inst inner
        if { ![dict exists $part_chains $inner] } {
          error "chain $chain enters [$inst getName] at scan_in\[$inner\], and no partition chain file gives that chain"
        }
        lassign [dict get $part_chains $inner] inner_length inner_inversions
        incr length $inner_length
        incr inversions $inner_inversions
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
      port {
        set end $object
      }
    }
  }
  if { $end ne "scan_out\[$chain\]" } {
    error "chain $chain ends at $end"
  }
  puts $chains "chain $chain $length $inversions"
  puts "chain $chain: $length flops, $inversions inversions"
}
close $chains

# Every scan flop lies on a chain but the spare flops (spare_*), which stay
# off the chains with their scan pins tied, as the spare report check holds.
# A spare that a change in metal wired (USED_SPARES, first column after the
# heading) is a scan flop like any other.
set used {}
if { [info exists ::env(USED_SPARES)] } {
  set file [open $::env(USED_SPARES)]
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lappend used [lindex $line 0]
  }
  close $file
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    if { [string match spare_* [$inst getName]] && [$inst getName] ni $used } {
      incr spare_flops
      if { [dict exists $visited [$inst getName]] } {
        error "spare flop [$inst getName] lies on a chain"
      }
    } else {
      incr scan_flops
    }
  }
}
if { [dict size $visited] != $scan_flops } {
  error "[dict size $visited] of $scan_flops scan flops lie on a chain"
}
puts "$scan_flops scan flops on the chains, $spare_flops spare flops off them"
