# ----------------------------------------------------------------------
# grt.tcl   global route, incremental repair and antennas of tile_seq
# ----------------------------------------------------------------------

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/tile_seq/settings.tcl
read_db $build_dir/5_cts.odb
source $platform(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $flow_dir/tile_seq/func.sdc

# ---------------------------------------------------------------- routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- design repair
# Slew and capacitance are repaired on placement estimates, with a margin,
# ahead of the route. Extraction after routing read slews about a quarter
# above the estimates. On global-route parasitics repair_design reroutes each
# net it changes, and the maze router stopped on one of them (GRT-0183).
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
source $flow_dir/scripts/row_crossings.tcl
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement

# ---------------------------------------------------------------- global route
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# ---------------------------------------------------------------- incremental repair
estimate_parasitics -global_routing
set stage grt_before_repair
source $flow_dir/scripts/report_stage.tcl

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports $scan_enable]
set_dont_use $hold_delay_cells

global_route -start_incremental
source $flow_dir/scripts/row_crossings.tcl
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_repair.rpt

# ---------------------------------------------------------------- second setup round
# Legalization and the incremental route lengthen some repaired nets, such as
# the reset's tree into the clock gate enables (-29 ps in run tile-r5's first
# global route), so setup is repaired once more on the new routes. Removing
# buffers here would undo hold repair.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
global_route -start_incremental
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_repair2.rpt

# ---------------------------------------------------------------- antennas
# The kit's technology LEF has no antenna rules, so this normally finds none.
set antenna_nets [check_antennas -report_file $build_dir/reports/antenna_grt.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations $antenna_iterations
  check_antennas -report_file $build_dir/reports/antenna_grt.txt
}

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
set stage grt
source $flow_dir/scripts/report_stage.tcl
write_db $build_dir/5_grt.odb
