# ----------------------------------------------------------------------
# settings.tcl   floorplan, grid, scan and placement settings of tile_seq
# ----------------------------------------------------------------------

# ---------------------------------------------------------------- floorplan
set utilization          0.52        ;# cells and macros over the core
set aspect               1.6         ;# core height over width
set die_margin_x         1.08        ;# core to die, both sides
set die_margin_y         1.35
set bank_a_pattern       u_bank_a.*  ;# macros of activation bank A
set bank_b_pattern       u_bank_b.*
set bank_channel_a       8.0         ;# between tag A and data A
set bank_channel_b       12.0        ;# between data B and tag B
set bank_channel         10.0        ;# least strip beside the command buffer
set macro_halo           1.0         ;# no rows this close to a macro
set channel_buffer       BUFx4f_ASAP7_75t_R
set copy_a_instance      u_seq_a
set copy_b_instance      u_seq_b
set comparator_instance  u_cmp
set copy_gap             6.0         ;# between the fences of copy A and copy B
set fence_density        0.60        ;# cells over fence area
set read_check_instance  u_read_check
set check_density        0.50        ;# cells over the read check's fence
set west_pin_span        60.0        ;# from the south-west corner
set east_pin_span        40.0        ;# from the south-east corner
set east_strip           8.0         ;# along the east edge, for the output registers
set west_pin_layer       M4
set tile_pin_layer       M5
set tile_pin_columns     6
set tile_pin_track_step  3           ;# M6 tracks from one tile pin to the next
set tile_pin_length      0.40
set tile_pin_inset       0.15        ;# east pin column from the die edge
set min_routing_layer    M2
set max_routing_layer    M5
set clock_routing_layer  M4          ;# lowest layer of clock nets, as the platform's

# ---------------------------------------------------------------- power grid
set rail_width           0.018
set strap_width          0.120       ;# M5, the partition's supply pins
set strap_spacing        0.072
set strap_pitch          5.4
set strap_offset         0.300

# ---------------------------------------------------------------- scan
set scan_chains          4
set scan_enable          scan_en
set scan_in              scan_in
set scan_out             scan_out

# ---------------------------------------------------------------- placement
set place_density        0.62
set blockage_fill_cell   DECAPx10_ASAP7_75t_R

# ---------------------------------------------------------------- clock tree
# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 at 19.
set clock_wire_layer     M5
set clock_root_buffer    BUFx12f_ASAP7_75t_R
set clock_buffers        {BUFx12f_ASAP7_75t_R}
set macro_clock_pins     {clk rclk wclk}
# Clusters of at most 30 um across and a buffer every 60 um along the
# branches: the west edge's port registers were on a 154 um branch with the
# builder's defaults and were clocked 85 ps after the mean.
set clock_cluster_diameter 30
set clock_buffer_distance  60
# The macro-row rule moves tree buffers below the row after the tree is
# built, which lengthens their input wires; those get a buffer every 50 um.
set clock_max_wire         50
set macro_clock_offset   2.5         ;# um from a macro's halo to its clock buffer
set hold_margin          15.0        ;# ps, for routing and the top's flat timing
set hold_delay_cells     {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin         45.0        ;# ps, routing took 33 to 38 ps from the worst path
set slew_margin          35          ;# percent, on placement estimates

# ---------------------------------------------------------------- routing
set layer_adjustment     {M2 0.50 M3 0.15 M4 0.30 M5 0.10}
set antenna_iterations   5
set route_end_iteration  64
