# scout_unit settings, by stage of the flow
set design scout_unit

# Synthesis, with the hardened slice as a black box
set clock_period 943
# The first flavour gives the flops, ties and clock buffers.
set flavours {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macros {fakeram7_2048x39}
set black_boxes {scout_slice}
# The slice's RTL names its own macros, which elaboration must know even inside the black box.
set black_box_macros {fakeregfile_128x64}
# Its instances take the RTL's defaults, and the netlist reader of the back end reads no parameters.
set black_box_parameters {BUFFER_DEPTH}

# Floorplan
set die_width 734.0
set die_height 264.0
set core_margin 1.08
set slice_margin 9.0
set slice_channel 11.88
set slice_north_rows 16
set slice_instance {u_slice(\d+)}
set index_macro fakeram7_2048x39
set index_macro_place {u_index_ram(\d+)}
set index_channel 40.0
set macro_halo 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 30

# Scan
set scan_enable scan_en
set scan_chains {core_clk {16} ring_clk {17}}
set async_inputs {core_rst_n ring_rst_n}
# Each slice brings four chains of its own to the top's ports 0 to 15.
set block_chains 4

# Placement
set place_density 0.60

# Clock tree, with its wires estimated on M5, whose resistance is a third of the platform's clock figure
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# The index macros' clock pins hang on the tree this far (ps, fast corner) ahead of their registers; the slices
# hang so that their registers meet the tree's mean arrival.
set early_clock_pins {fakeram7_2048x39 clk scout_slice core_clk}
set clock_leads {fakeram7_2048x39 45}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_gate ICGx8DC_ASAP7_75t_L
set macro_clock_delay BUFx12_ASAP7_75t_L

# Setup repair keeps the broadcast repeaters of the clock stage; its buffer removal had left a 292 um segment at
# 446 ps of slew.
set setup_repair_options -skip_buffer_removal

# Routing
set min_layer M2
set max_layer M7
set min_clock_layer M4

# The slice's timing model carries no on-chip variation on its inner arcs: flat timing put 5% of the slice's
# clock insertion and inner data delay, about 20 ps at SS, on paths into a slice. The flow times those paths against
# this much more setup uncertainty at each slice's clock pin (read_constraints).
set block_setup_margin 25

# Timing ECO
# The slice's timing model carries no on-chip variation on its inner arcs, which flat timing puts at 11 ps of hold
# on a path into a slice at FF, so the top repairs hold to 15 ps. The full reroute after the repair took up to
# 8 ps of it back on the trigger data into the slices (flat-4: -4.1 ps at FF, where the model read +6.8), so the
# paths into each slice's clock pin are repaired 10 ps further.
set eco_hold_margin 15
set eco_block_hold_margin 10
