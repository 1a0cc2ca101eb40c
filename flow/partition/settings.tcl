# Partition settings

# Floorplan
set core_utilization 0.53
set aspect_ratio 1.5
set core_margin 0.54
set site_name asap7sc7p5t

# Routing
set signal_layers M1-M5
set clock_layers M3-M5

# SRAMs
set sram_master fakeregfile_128x64
set sram_halo 0.54
# The zone beyond each SRAM's pin edge keeps room for the hold cells of its inputs. R11 put 0 cells
# in front of 529 of the 584 SRAM inputs, one in front of 49 and two in front of 6, so the zone
# holds one buffer an input, at half fill, where it held five.
set hold_buffer_master BUFx2_ASAP7_75t_R
set hold_buffers_per_input 1
set hold_zone_fill 0.5

# Pins
set pin_layer M5
set pin_edge bottom
set pin_spacing_tracks 2

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set sram_strap_gap 0.2
set sram_strap_spacing 0.24

# Scan
set scan_domains {clk {0 5}}
# The six scan ports of the partition carry about 1,050 flops each since the
# bank's forward register was added, so the chain limit stands at 1,100.
set scan_chain_limit 1100
set scan_band_height 5.4
# Restitch the chains after the tree by clock leaf, from the latest arrival at FF to the earliest,
# so that no flop shifts into one clocked later. Stitched by place, chain hops took 2,719 of
# R11's 4,209 hold cells.
set scan_order_corner ff
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_patterns {*sync.stage1* *_reset.stage1*}

# Abstract
set partition_view_sdc constraints/partition_func.sdc

# Placement
set place_density_margin 0.08
set port_buffers {-inputs}
set global_place_options {-timing_driven}
set repair_slew_margin 20
set repair_cap_margin 20
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Repair gets no SLVT, so that the share that synthesis chose stays under its limit
lappend dont_use *_ASAP7_75t_SL

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew_limit 20
set clock_ndr clock_double
set sram_clock_pins {rclk wclk}

# Timing repair after the tree. Hold gets no margin before the wires are extracted, which read it
# worse than extraction does: a margin of 5 ps there added 1,415 cells by global route. The
# routed ECO keeps 6.5 ps on extracted wires, because sign-off's extraction read hold between
# registers up to 1.3 ps worse than the flow's (+3.9 against +5.1 ps), and the target is +5 ps.
# It also puts a delay cell in front of each end that hold repair leaves short, where setup has
# room for it.
set setup_margin 0
set hold_margin 0
set eco_hold_margin 6.5
set hold_delay_cells {HB*xp67_ASAP7_75t_R}
set hold_mend_cell HB1xp67_ASAP7_75t_R
set hold_mend_setup_room 50
# The ECO asks the SRAM inputs for 2 ps more hold, beyond the constraints' 10 ps of uncertainty and
# its own margin: sign-off read them up to 2.8 ps worse than the flow did (+2.3 against +5.1 ps).
set sram_hold_uncertainty 10
set sram_hold_guard 2

# Keep 5 ps of setup in hand at the routed ECO. Input paths that carry hold buffers read a few
# ps worse in sign-off than in the flow, and one missed by 0.6 ps with none kept.
set eco_setup_margin 5
set eco_rounds 3

# Global route
set route_signal_layers M2-M5
set route_layer_adjustment 0.25
set route_setup_limit 30
set route_hold_limit 10

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
