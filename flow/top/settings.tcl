# Top layout settings, by stage

# The placed partition's timing view joins the platform's libraries.
read_liberty $::env(PART_LIB)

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
# Register files stand on a multiple of the M4 pitch, which puts their M4
# pins on tracks.
set macro_y_grid 0.048

# pins; the partitions' pins sit on M5 tracks of this offset and pitch
set pin_track_grid {0.012 0.048}
set edge_pin_layers {M4 M5}
set clock_pin_layer M7
set clock_pin_inset 4.0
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
set strap_m7 {-width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0}
set m7_cut_pitch {0.08 0.08}
set macro_grid_halo {1.0 1.0 1.0 1.0}

# placement
set place_density 0.55

# scan: the top's own chains, by clock
set scan_chains {8 clk 9 cfg_clk}
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_column_width 12.0
set sync_first_stage {*sync*stage1*}
set scan_out_buffer BUFx2_ASAP7_75t_R
