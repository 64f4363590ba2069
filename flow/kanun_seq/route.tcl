# ----------------------------------------------------------------------
# route.tcl   fill and detailed route of kanun_seq
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/kanun_seq/settings.tcl

# ---------------------------------------------------------------- settings
set route_end_iteration  64

# ---------------------------------------------------------------- design
read_db $build_dir/5_grt.odb

# ---------------------------------------------------------------- fill
# Fill goes in ahead of the router, so that the decap cells' metal is routed
# around rather than dropped onto finished wires.
filler_placement $platform(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------- detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -droute_end_iter $route_end_iteration -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# ---------------------------------------------------------------- antennas
set antenna_nets [check_antennas -report_file $build_dir/reports/antenna_route.txt]
puts "route: $antenna_nets nets break an antenna rule"
write_db $build_dir/5_route.odb
