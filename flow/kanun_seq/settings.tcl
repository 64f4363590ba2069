# ----------------------------------------------------------------------
# settings.tcl   floorplan, grid, scan and placement settings of kanun_seq
# ----------------------------------------------------------------------

# ---------------------------------------------------------------- partition views
set tile_master        tile_seq
set tile_views         $::env(TILE_SEQ_VIEWS)

# ---------------------------------------------------------------- floorplan
set spine_width        30.24    ;# 70 x 0.432 keeps the partitions on the top's M5 tracks and sites
set strip_min          11.0     ;# below each partition
set strip_max          12.0     ;# channel between partitions
set east_core_margin   1.08     ;# core to the east die edge, as inside the partition
set tile_grid          0.192    ;# partition origins on the M4 and M6 track grids
set macro_halo         1.0      ;# no rows this close to a macro
set store_gap          4.0      ;# between a partition's west pins and a spine SRAM
set store_channel      3.0      ;# between the SRAM pins and the dispatcher fences
set copy_gap           6.0      ;# between the fences of dispatcher copy A and copy B
set port_span          80.0     ;# DMA and descriptor ports, centred at mid-height
set fence_density      0.50     ;# cells over fence area
set retime_width       10.0     ;# retiming fence beside each partition's west pins
set north_units        {u_fault_collector u_ring_node}
set north_density      0.40     ;# fault collector and ring node over their region
set port_buffer_span   24.0     ;# tile port buffers, from the east edge of the strip
set west_layer         M4
set north_layer        M5
set east_layers        {M4 M6}  ;# tile ports, in the strips
set port_clearance     0.2      ;# tile ports from the partitions' edges
set min_routing_layer  M2
set max_routing_layer  M7

# ---------------------------------------------------------------- power grid
set rail_width         0.018
set m5_width           0.12     ;# spine straps, also across the spine SRAMs
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.3
set sram_m5_width      0.12     ;# spine SRAM grid, offsets from each SRAM's origin
set sram_m5_spacing    0.072
set sram_m5_pitch      2.7      ;# three pairs across the 8.36 um checkpoint store
set sram_m5_offset     0.6
set m6_width           0.288    ;# spine and strips, the partitions have their own
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513
set m7_width           0.544
set m7_spacing         0.128
set m7_pitch           10.8
set m7_offset          1.0
set tile_m6_width      0.288    ;# partition grid, offsets from the partition's origin
set tile_m6_spacing    0.096
set tile_m6_pitch      2.7      ;# 6 of 42 M6 tracks a rail
set tile_m6_offset     1.428    ;# VSS 68.928 and VDD 69.312 um, either side of the pins' mid-height
set tile_m7_width      0.544
set tile_m7_spacing    0.128
set tile_m7_pitch      5.4      ;# one pair to each pair of M5 supply pins, 10 of 84 M7 tracks a rail
set tile_m7_offset     1.14     ;# each strap 0.24 um off its own net's M5 pin, away from the other
set m8_width           1.6
set m8_spacing         1.525    ;# VSS straps halfway between VDD straps
set m8_pitch           6.25     ;# 8 pairs a bump pitch, also over the macro rows
set m8_offset          4.25
set m9_width           1.6
set m9_spacing         1.525
set m9_pitch           6.25
set m9_offset          4.25     ;# VDD strap centres at 23 + k x 6.25 um, under the VDD bumps
set v6_cut_pitch       0.078
set v8_cut_pitch       0.114
set bump_pitch         50.0     ;# between bumps of one rail
set bump_offset        23.0     ;# first VDD bump from the lower left corner, two columns a rail
set bump_pad           16.0
set feed_step          2.0      ;# between feed points along a strap
set pin_field_width    16.0     ;# east end of each tile pin field kept free of M6 straps
set pin_field_margin   1.0      ;# beyond the field's first and last pin

# ---------------------------------------------------------------- scan
set scan_chains        {16 17}
set scan_enable        scan_en
set scan_in            scan_in
set scan_out           scan_out
set core_clock_port    clk_core
set ring_clock_port    clk_ring
set lockup_cell        DLLx1_ASAP7_75t_R
set scan_buffer_cell   BUFx2_ASAP7_75t_R
set scan_strip         2.16     ;# height a chain sweeps before it turns, 8 rows

# ---------------------------------------------------------------- placement
set place_density      0.55
