# scout_slice settings, by stage of the flow
set design scout_slice

# Synthesis
set clock_period 943
# The first flavour gives the flops, ties and clock buffers.
set flavours {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macros {fakeregfile_128x64}
set black_boxes {}
set black_box_macros {}
set black_box_parameters {}

# Floorplan
set die_width 170.0
set die_height 69.0
set core_margin 1.08
set utilisation_target 46.0
set utilisation_tolerance 2.0
set buffer_macro fakeregfile_128x64
set buffer_macro_lane {g_lane\D*(\d+)}
set buffer_macro_bank {g_bank\D*(\d+)}
set lane_count 4
set lane_channel 8.64
set macro_halo 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Tracks reserved for the top over the slice, as a band of M6 from its south edge
set reserved_layer M6
set reserved_fraction [expr {1.0 / 3.0}]
set reserved_bottom 8.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 30

# Scan
set scan_enable scan_en
set scan_chains {core_clk {0 1 2 3}}
set async_inputs {}

# Placement
set place_density 0.62

# Clock tree, with its wires estimated on M5, whose resistance is a third of the platform's clock figure
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# The buffer macros' clock pins hang on the tree this far (ps, fast corner) ahead of their registers.
set early_clock_pins {fakeregfile_128x64 {wclk rclk}}
set clock_leads {fakeregfile_128x64 45}
set macro_clock_buffer BUFx12_ASAP7_75t_L
# ICGx8DC: 19 ps at FF from its clock pin to a buffer macro's, against 25 ps for a BUFx12 and 36 ps for an ICGx5
set macro_clock_gate ICGx8DC_ASAP7_75t_L
# The gates hang on the macros' own root buffer, never on the register tree's nets: hung there, their wires to the
# far lanes loaded the net that feeds the whole ungated register tree, which then ran 45 ps behind the gated
# branches at FF and 50 ps ahead at SS, and closed the ring inputs' window from both sides.
set macro_clock_tree_taps 0
# A root buffer of the macros serves at most two lanes (17 um apart).
set macro_root_span 20
set macro_clock_delay BUFx12_ASAP7_75t_L

# Routing
set min_layer M2
set max_layer M6
set min_clock_layer M4
