# Top layout settings, by stage

# The partition's timing views join the platform's libraries, the slow one
# alone before the clock tree and one for each corner after it.
if { [llength $corners] > 1 } {
  read_liberty -corner slow $::env(PART_LIB)
  read_liberty -corner fast $::env(PART_LIB_FAST)
} else {
  read_liberty $::env(PART_LIB)
}

# floorplan, in um
set site asap7sc7p5t
set core_margin 0.54
set channel_width 10.0
set strip_height 44.5
set die_aspect_ratio 1.6
set loop_ports {match_hit match_dir s2_end}
set loop_gap_margin 2.0
set macro_halo_x 1.0
set macro_halo_y 1.0
set macro_pair_gap 0.05
# Register files stand on a multiple of the M4 pitch, which puts their M4
# pins on tracks.
set macro_y_grid 0.048

# pins; the partitions' pins sit on M5 tracks of this offset and pitch
set pin_track_grid {0.012 0.048}
set edge_pin_layers {M4 M5}
set clock_pin_layer M7
# The clock and reset pins stand in the middle of the gap between two pairs
# of M7 supply straps, the gap nearest this far from the east edge.
set clock_pin_inset 6.0
set pin_margin 2.0
set south_pin_clearance 4.0
set south_pin_span 30.0

# routing
set signal_layers M2-M7
set clock_layers M2-M7
set supply_pin_layer M7

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid: rails on M1 and M2, M5 and M6 straps wherever no partition
# stands, M7 straps over the whole die
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513}
# M7 straps in VDD and VSS pairs, near this pitch, set from the placed
# partitions (flow/top/straps.tcl). At a fixed 5.4 um pitch the centre lines
# of the R0 partitions fell 2.3 um from the nearest VDD strap, and the static
# drop there was 5%. The least spacing of wide M7 is 0.072 um.
set strap_m7_width 0.544
set strap_m7_spacing 0.072
set strap_m7_pitch 5.4
set m7_cut_pitch {0.08 0.08}
set macro_grid_halo {1.0 1.0 1.0 1.0}

# Straps over the register files, as in the partition. With the strip's own
# M5 pitch alone a register file drew its 4.7 mW through one or two straps
# and dropped 14 mV at the slow point of its supply stripes.
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9}

# placement
set place_density 0.55

# scan: the top's own chains, by clock
set scan_chains {8 clk 9 cfg_clk}
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_column_width 12.0
set sync_first_stage {*sync*stage1*}
set scan_out_buffer BUFx2_ASAP7_75t_R

# clock tree: SLVT buffers, clock wires estimated on M5
set clock_port clk
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Partition clocks: one trunk buffer at the top of the strip, under the four
# clock pins, and a leaf buffer for each partition, sized so that the four
# pins see the same edge. The north row's leaves stand in the strip too and
# drive their pins up the vertical channel.
set partition_trunk_buffer BUFx16f_ASAP7_75t_SL
# No leaf is smaller than BUFx8. A weak leaf on a north pin's climb slows the
# edge at the pin, which the partition's own tree turns into more insertion
# in flat timing than the pin's arrival shows: 13 ps behind a BUFx2 and 7 ps
# behind a BUFx4.
set partition_leaf_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set partition_buffer_inset 3.0
set partition_match_limit 5.0
# Once routed, the north row's pins arrived 10 to 12 ps ahead of the south
# row's, which the tree's estimate had matched (runs 013 and 016): the router
# takes the climb up the channel on M6 and M7, where the estimate prices it
# on M5. In flat timing a north partition's registers then come out about
# 4 ps later against the south ones than its pin shows, behind the slower
# edge. The tree aims the north pins north_clock_estimate ps after the south
# ones on its estimate, and global routing aims them north_clock_offset ps
# from the south ones on its routes, so that the registers meet in flat
# timing.
set north_clock_estimate 13.0
set north_clock_offset -4.0

# The top's registers are aimed at the partitions' registers' mean arrival,
# to which the port budgets are referred. The register files inside the
# partitions run ahead of it on purpose and are left out of the aim: at the
# middle between them and the registers, the top's registers were clocked
# about 55 ps early in flat timing, and the input paths from the branch unit
# kept only 8 ps. Whichever side comes early is delayed by a chain of these
# at its root.
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_limit 16

# register files: a leaf buffer each on the register tree, this far (ps, slow
# corner) ahead of the top registers' mean arrival, tried on the likeliest
# few branches, and delayed while it is early by more than the limit
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_lead 15
set macro_clock_tries 8
set macro_match_limit 10

# Spare cells (Erice-BPU floorplan, Spare cells), as in the partition, in the
# strip below the partitions. The top's reset synchronisers use DFFASRHQNx1,
# so its groups carry one, held in reset (RESETN low, SETN high).
set spare_group {SDFHx1 2 DFFASRHQNx1 1 AO22x1 1 XOR2x2 1 XNOR2x2 1 OA21x2 1 AND2x2 2
                 OR2x2 1 NAND2x1 1 NOR2x1 1 AO21x1 1 BUFx2 1 INVx1 2 TIELOx1 1 TIEHIx1 1}
set spare_vt R
set spare_reach 25.0
set spare_group_rows 3
set spare_search 20.0
set spare_search_sites 4
set spare_partition_master bpu_part
set spare_flops {SDFHx1 DFFASRHQNx1}
set spare_clock_pin CLK
set spare_tie_cells {TIELOx1 {low L} TIEHIx1 {high H}}
set spare_tie_high {DFFASRHQNx1/SETN}
# The spare flops stay on the clock net while the tree is built, as sinks of
# the tree builder: in the strip every group stands among registers. Hung on
# the nearest ungated leaf after the tree instead, the flops at the strip's
# west end came 30 ps late and the flat skew reached 105.9 ps (run 016).
set spare_flops_in_tree 1

# Timing repair, in ps. Flat timing takes the port budgets from the mean
# arrival over the partitions' registers too, which took 4 ps off the top's
# scan enable hold at the fast corner, so the top keeps 12.
set hold_margin 12
# Setup repair after the tree and on the global routes aims this far (ps)
# above zero. Repaired to zero there, dozens of paths ended within 8 ps of
# it, and which of them came out worst once routed varied by 30 ps between
# runs: an event counter's 32-bit carry chain ended at +8.3 ps in flat timing
# in one run of 016 and +41.7 ps in another.
set setup_margin 20

# routing: M5 closed this far (um) on either side of a register file's pin
# column
set pin_column_margin 0.018

# ECO round on the routed layout, in ps
set eco_setup_margin 10
set eco_hold_margin 12
# No wire is buffered for its length alone on the routed top (um). Left to its
# own estimate, the design rule repair put 12 buffers on long restore shifter
# selects without routes to time them by, and those paths lost 39 ps once
# routed.
set eco_max_wire_length 1000
# On the routed layout a cell may grow or change its threshold voltage, but
# not shrink or be copied: area recovery there shrank 235 cells of one
# partition, and the new wires took 7 ps off its worst path.
set eco_repair_options {-skip_size_down -skip_gate_cloning -skip_pin_swap}

# fill: filler cells alone, in every Vt
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
