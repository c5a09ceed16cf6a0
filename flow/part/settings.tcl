# Partition layout settings, by stage

# floorplan: outline in um by tables per partition (T = 3 and 4 are our own
# estimates). At T = 5 the core is 245 rows by 145.82 um, which puts the
# final revision's routed layout at 55% of it, in a die of 58,000 um2 at most.
set part_outline {3 {132.0 64.0} 4 {146.0 70.0} 5 {146.9 67.23}}
set core_margin 0.54
set site asap7sc7p5t

# macro names, as the RTL builds them
set table_macro_pattern {^g_table\\?\[(\d+)\\?\]\.u_table\.g_way\\?\[(\d+)\\?\]\.u_sram\.u_macro$}
set checkpoint_macro_pattern {^u_checkpoint\.g_bank\\?\[(\d+)\\?\]\.u_sram\.u_macro$}

# macro row along the north edge, ending this far inside the core's east
# edge, and the checkpoint pair at the southwest corner of the logic band,
# this far inside the core's west edge, in um
set way_channel 9.0
set pair_gap 0.2
set row_east_margin 2.0
set checkpoint_west_margin 2.0
set macro_halo_x 1.0
set macro_halo_y 0.54

# The macros stand on the M4 track pitch, so that their M4 pins lie on
# tracks. Rows stop at the halo below them.
set macro_pin_pitch 0.048

# pins, all on the south edge
set pin_layer M5
set pin_edge_margin 2.0
set clock_port clk
set loop_ports {match_hit match_dir s2_end}
set loop_pin_span 24.0

# routing, with M5 closed this far (um) on either side of a register file's
# pin column
set signal_layers M2-M6
set clock_layers M2-M6
set pin_column_margin 0.018

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
set supply_pin_layer M6
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}

# M6 carries the read data across the macro row, and a strap shuts the
# register file pins beneath it off from M6. With straps every 5.4 um the
# router left about 25 violations at the pins under them, so they stand
# twice as far apart, as at the top. The top feeds each of them beside the
# partition's centre line, so they are made as wide as the pins below allow:
# at 0.544 um the router left 46 violations at the register file pins.
set strap_m6 {-width 0.416 -spacing 0.096 -pitch 10.8 -offset 0.513}
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9}

# The macros' grids stop inside the keep-outs, so that the rails of the row
# just below a macro still meet the block's straps.
set macro_grid_halo {0.5 0.27 0.5 0.27}

# global placement
set place_density 0.62

# scan
set scan_chains 2
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_column_width 12.0
set sync_first_stage {*sync*stage1*}
set scan_out_buffer BUFx2_ASAP7_75t_R

# clock tree: SLVT buffers, clock wires estimated on M5
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Each register file gets a leaf buffer of its own on the register tree, at
# the branch that clocks it about this far (ps, fast corner) ahead of the
# registers' mean arrival. Their inputs have some 300 ps of setup slack, so
# the lead costs nothing there, saves hold buffers against their 50 ps hold
# time, and starts the read earlier on the loop. For each, this many of the
# likeliest branches are tried and timed.
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_lead 25
set macro_clock_tries 4

# At the slow corner the register files are then held this far (ps) ahead of
# the registers' mean by delay buffers of their own, on the global routes.
# With the lead of 60 ps and more that the fast corner's aim gave, they set
# the flat skew at 95 to 105 ps against its limit of 100, while their read
# paths to the match outputs had 59 ps of setup slack to give. At 45 ps the
# flat skew was 74 and 78 ps.
set macro_clock_lead_slow 35
set macro_delay_buffer BUFx4_ASAP7_75t_SL
set macro_delay_limit 6

# Spare cells (Erice-BPU floorplan, Spare cells), in RVT: groups of this mix
# (cell, count) in three rows, the fewest in each logic region that leave no
# point of it farther than spare_reach um from a group's centre. A channel
# between two register files gets groups where it is spare_min_channel um
# wide, and a group moves at most spare_search um to find free sites, in
# steps of spare_search_sites sites. The partition's registers are all
# SDFHx1 with a synchronous reset from an AND gate ahead of D.
set spare_group {SDFHx1 2 AO22x1 1 XOR2x2 1 XNOR2x2 1 OA21x2 1 AND2x2 2 OR2x2 1
                 NAND2x1 1 NOR2x1 1 AO21x1 1 BUFx2 1 INVx1 2 TIELOx1 1 TIEHIx1 1}
set spare_vt R
set spare_reach 25.0
set spare_group_rows 3
set spare_min_channel 5.0
set spare_search 20.0
set spare_search_sites 4
set spare_flops {SDFHx1}
set spare_clock_pin CLK
set spare_tie_cells {TIELOx1 {low L} TIEHIx1 {high H}}
set spare_tie_high {}
# The spare flops leave the clock net while the tree is built and hang on the
# ungated leaf nearest each afterwards (flow/common/spare_clocks.tcl): those
# in the compare channels and at the band's east end stand far from every
# register.
set spare_flops_in_tree 0

# Timing repair, in ps. The top's flat timing wants 4 to 6 ps of hold slack
# left in the partition, and extraction after routing took about 2 ps off
# the global routes' hold slack.
set hold_margin 7

# ECO round on the routed layout, in ps. The top's flat timing reads hold
# inside a partition 4 to 6 ps worse than the partition's own run does.
set eco_setup_margin 10
set eco_hold_margin 12
# On the routed layout a cell may grow or change its threshold voltage, but
# not shrink or be copied: area recovery there shrank 235 cells of one
# partition, and the new wires took 7 ps off its worst path.
set eco_repair_options {-skip_size_down -skip_gate_cloning -skip_pin_swap}

# fill: filler cells alone, because decap cells added after routing can
# break spacing to the wires, in every Vt so that each gap matches its
# neighbours' implant
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
