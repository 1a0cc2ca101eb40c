# Top settings

# Floorplan
set partition_master partition
set partition_pattern {u_partition[0-7]}
set channel_width 10
set edge_channel 5
set spine_height 25
set channel_limit 12
set core_margin 0.54
set site_name asap7sc7p5t

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Partitions
set partition_halo 1.08

# Pins
set west_pins {tri_* apb_* clk rst_n pclk presetn scan_en scan_mode scan_in}
set east_pins {vis_* scan_out}
set north_pins {l2_north_*}
set south_pins {l2_south_*}
set side_layers {M4 M6}
set bus_pin_layer M7
set bus_edge_margin 2.16
set pass_through_rows 3
set pin_spacing_tracks 2

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_pitch 25
set m9_strap_width 1.6
set bump_pitch 50
set bump_offset 25
set bump_size 16

# Scan
set scan_domains {clk {48 56} pclk {57 57}}
set scan_chain_limit 1000
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_height 5.4

# Scan ports gated by scan_mode
set scan_port_gate_master AND2x2_ASAP7_75t_R
set scan_mode_port scan_mode
set synchronizer_patterns {*sync.stage1* *_reset.stage1*}

# Placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}
set place_density_margin 0.08

# Timing-driven placement kept some 14,000 buffers on the long spine and scan wires, which took
# the top past its cell ceiling, so the top leaves buffering to repair after placement.
set global_place_options {}
set repair_slew_margin 20
set repair_cap_margin 20
