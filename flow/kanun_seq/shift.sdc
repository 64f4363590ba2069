# ----------------------------------------------------------------------
# shift.sdc   scan shift constraints of kanun_seq
# ----------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
# One tester clock drives both clock ports in this mode, so the two clocks
# are timed together, with no exception between them.
create_clock -name core_clk -period 10000 [get_ports clk_core]
create_clock -name ring_clk -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 40  [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  10  [get_clocks {core_clk ring_clk}]

# No chain runs from a ring flop to a core flop: chain 17 passes from the
# core flops through the lockup latch to the ring flops. Paths from the ring
# clock to the core clock end on functional D inputs, which the scan muxes
# do not select in this mode, and are the asynchronous handshake of the
# functional mode. Their hold is cut. Hold from core to ring, the lockup
# latch's included, stays checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The descriptor and checkpoint stores have a typical view only, which is
# loaded at every corner, so their delays carry twice the usual margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Flat timing of both netlists read hold into u_ctl_retime3 from the
# partition's status registers 15 ps or more below what the partition's
# model gave the top (-0.6 ps at TT, run top-e8), so the model's early
# delays carry 5% more. Flat timing has no model and matches nothing here.
set partition_cells [get_lib_cells -quiet */tile_seq]
if {[llength $partition_cells]} {
  set_timing_derate -early 0.90 -cell_delay $partition_cells
}

# ---------------------------------------------------------------- budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- resets
# Both resets are asserted asynchronously and released through the spine's
# synchronizers. They keep their functional bounds, and hold is cut because
# no clock launches them.
set_max_delay 1250  -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# The raw core reset gates dma_ready and desc_ready at the port, so that
# neither is high at the edge where a reset takes effect. The gate and its
# wires get 500 ps. The bound ends at a port, so the timer subtracts the
# port's output delay from it, and that delay is added here.
set_max_delay 1125 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports dma_ready]
set_max_delay 1100 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports desc_ready]

# ---------------------------------------------------------------- DMA write stream
# The functional ports keep their func budgets, so that no endpoint is left
# unconstrained while the tester shifts.
set dma_in [get_ports {dma_valid dma_tile[*] dma_addr[*] dma_last dma_data[*]}]
set_input_delay  -max 625 {*}$core $dma_in
set_input_delay  -min 0   {*}$core $dma_in
set_output_delay -max 625 {*}$core [get_ports dma_ready]
set_output_delay -min 0   {*}$core [get_ports dma_ready]

# ---------------------------------------------------------------- descriptor load
set desc_in [get_ports {desc_valid desc_target[*] desc_addr[*] desc_data[*]}]
set_input_delay  -max 600 {*}$core $desc_in
set_input_delay  -min 0   {*}$core $desc_in
set_output_delay -max 600 {*}$core [get_ports desc_ready]
set_output_delay -min 0   {*}$core [get_ports desc_ready]

# ---------------------------------------------------------------- tiles
set tile_out [get_ports {tile*_cmd_* tile*_rd_*}]
set_output_delay -max 500 {*}$core $tile_out
set_output_delay -min 0   {*}$core $tile_out

set tile_in [get_ports {tile*_credit_return[*]}]
set_input_delay -max 450 {*}$core $tile_in
set_input_delay -min 0   {*}$core $tile_in

# ---------------------------------------------------------------- safety island
set si_in [get_ports {si_fault_ack si_replay_req si_replay_tile[*] si_replay_layer[*]}]
set_input_delay -max 625 {*}$core $si_in
set_input_delay -min 0   {*}$core $si_in

set si_out [get_ports {si_fault_valid si_fault_code[*] si_replay_ack si_replay_status[*]}]
set_output_delay -max 675 {*}$core $si_out
set_output_delay -min 0   {*}$core $si_out

# ---------------------------------------------------------------- register ring
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay -max 4000 {*}$ring $ring_in
set_input_delay -min 0    {*}$ring $ring_in

set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -max 4000 {*}$ring $ring_out
set_output_delay -min 0    {*}$ring $ring_out

# ---------------------------------------------------------------- scan
# scan_en is timed as a plain input here, so that its way to every scan
# flop and clock gate is checked.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -max 4000 {*}$core $scan_inputs
set_input_delay -min 0    {*}$core $scan_inputs

# Chain 17 ends on the ring flops, so its output counts from the ring clock
set core_scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_output_delay -max 4000 {*}$core [get_ports $core_scan_outputs]
set_output_delay -min 0    {*}$core [get_ports $core_scan_outputs]
set_output_delay -max 4000 {*}$ring [get_ports {scan_out[17]}]
set_output_delay -min 0    {*}$ring [get_ports {scan_out[17]}]
