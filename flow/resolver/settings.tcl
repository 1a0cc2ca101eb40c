# Top settings

# Floorplan
set partition_master partition
set partition_pattern {u_partition[0-7]}
set channel_width 10
set edge_channel 5
# The spine carries every horizontal signal wire of the top on M2, M4 and M6, since M8 is power
# only. At 25 um its global route overflowed by up to 40% beside the input and output buffers.
set spine_height 35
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
# The west and east pins stay where release 1.0 put them. The pin placer spreads them by the
# wires inside, so the partition's new pins of release 1.1 moved 581 of them by up to 21 um.
set side_pin_file side_pins.tcl

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_spacing 0.656
set m7_pairs_per_column 12
set m7_channel_inset 0.2
set m8_strap_width 0.48
set m8_strap_pitch 1.08
set m9_strap_width 2.0
set m9_strap_step 4.5
set m9_group_straps 3
set m9_column_step 4.1
set m9_fine 0
set m9_fine_width 0.48
set m9_fine_pitch 1.08
set bump_pitch 50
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

# Place for timing, as the partition does. Its buffers on the spine ran to some 14,000 only while
# the repair also buffered against crosstalk, which the top's repair settings turn off.
set global_place_options {-timing_driven}
set repair_slew_margin 20
set repair_cap_margin 20

# Clock tree
# The top's tree reaches its registers about 250 ps after the partition pins, within 590 ps in all.
# It takes LVT buffers as the partition's tree does, so that both levels' trees scale alike from
# SS to FF.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The builder keeps about 53 ps of the skew limit back for what routing adds (CTS-0911), so a
# limit of 30 ps left it no room but depth: with the partition views of release 1.1 it built 15
# levels, and both levels' insertion at global route rose from 568.7 to 622.6 ps at SS, over
# the 590 ps limit. At 60 ps it built 13 levels, 557.5 ps. The flat skew limit is 100 ps.
set clock_skew_limit 60
set clock_wire_layer M5
set small_clock_buffer BUFx4_ASAP7_75t_L
set clock_pin_slew 40

# Ports
set clock_ports {clk pclk}
set mode_ports {scan_en scan_mode}
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_cells {}

# Timing repair after the tree
set setup_margin 0
set hold_margin 0

# Keep 9.5 ps of hold in hand once the parasitics are extracted. With none kept, sign-off found
# 49 scan ends up to 3 ps short; with 5 ps it read the top on the mended RTL at +4.7 ps where the
# flow read +5.2 ps, and with 6.5 ps, once the side pins lay on the die edge, at +3.7 ps where the
# flow read +6.7 ps, on a pass-through stage. Estimated wires before extraction read hold worse
# than it is, so the margin waits for the extracted layout.
set eco_hold_margin 9.5
set port_hold_inputs {tri_valid tri_data[*] vis_ready l2_north_data[*] l2_north_sideband[*]}
set port_hold_guard 3
set hold_delay_cells {HB*xp67_ASAP7_75t_R}

# Global route, with signals over the partitions on M7 alone
set route_signal_layers M2-M7
# A quarter of the tracks held back left 13 gcell edges one track over, all with free tracks
set route_layer_adjustment 0.2
set route_setup_limit 30
set route_hold_limit 10

# Fill, of each threshold flavour, because the filler must match the implant of its neighbours
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Drop estimate, at the slow corner's supply
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_volts 0.63
