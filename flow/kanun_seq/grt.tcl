# ----------------------------------------------------------------------
# grt.tcl   global route, incremental repair and antennas of kanun_seq
# ----------------------------------------------------------------------

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/kanun_seq/settings.tcl

# ---------------------------------------------------------------- settings
set clock_routing_layer  M4
set layer_adjustment     {M2 0.50 M3 0.15 M4 0.30 M5 0.10}
set setup_margin         0.0      ;# ps
set hold_margin          10.0     ;# ps
set slew_margin          35       ;# percent, on placement estimates
set hold_delay_cells     {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set antenna_iterations   5
set pin_field_margin     6.0      ;# um around a partition's tile pins, up to the die edge

# ---------------------------------------------------------------- design
read_db $build_dir/5_cts.odb
read_liberty -corner slow $tile_views/${tile_master}_ss.lib
read_liberty -corner fast $tile_views/${tile_master}_ff.lib
source $platform(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $flow_dir/kanun_seq/func.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- overflow outside the pin fields
# Overflow at the partitions' tile pins is tolerated, since each pin needs
# an M6 track of its own there. A field runs from the pin column to the die
# edge and spans the strip below its partition. Overflow anywhere else fails
# the stage, once the database is written.
set pin_fields {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set field_x0 1e18
  set field_y0 1e18
  set field_y1 -1e18
  foreach iterm [$inst getITerms] {
    if {![string match tile_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set field_x0 [expr {min($field_x0, [$box xMin])}]
    set field_y0 [expr {min($field_y0, [$box yMin])}]
    set field_y1 [expr {max($field_y1, [$box yMax])}]
  }
  if {$field_x0 > [[$block getDieArea] xMax]} {
    error "grt: [$inst getName] has no tile pins"
  }
  set margin [expr {round($pin_field_margin * $dbu)}]
  lappend pin_fields [list [expr {$field_x0 - $margin}] \
    [expr {$field_y0 - round($strip_max * $dbu) - $margin}] \
    [[$block getDieArea] xMax] [expr {$field_y1 + $margin}]]
}

proc in_pin_field {x y} {
  global pin_fields
  foreach field $pin_fields {
    lassign $field x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc report_overflow {file} {
  global block min_routing_layer max_routing_layer
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "grt: the database holds no global routing grid"
  }
  set tech [$block getTech]
  set first [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set last  [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set outside_total 0
  set report [open $file w]
  puts $report [format "%-6s %12s %8s %12s %8s" layer "pin fields" gcells elsewhere gcells]
  for {set level $first} {$level <= $last} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set counts {inside 0 inside_cells 0 outside 0 outside_cells 0}
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set x [lindex $xs $i]
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set over [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
        if {$over <= 0} {
          continue
        }
        set side [expr {[in_pin_field $x [lindex $ys $j]] ? "inside" : "outside"}]
        dict incr counts $side [expr {int(ceil($over))}]
        dict incr counts ${side}_cells
      }
    }
    incr outside_total [dict get $counts outside]
    puts $report [format "%-6s %12d %8d %12d %8d" [$layer getName] [dict get $counts inside] \
      [dict get $counts inside_cells] [dict get $counts outside] [dict get $counts outside_cells]]
  }
  close $report
  puts [exec cat $file]
  return $outside_total
}

# ---------------------------------------------------------------- routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- pin corridors
# Half of M7 in the east 7 um of each partition's pin corner sends part of
# the port nets further west before they turn south. The corridor reaches
# 0.3 um west of the pin field, and overflow in it is tolerated as in the
# field.
source $flow_dir/kanun_seq/pin_corridors.tcl
foreach region $pin_corridor_regions {
  lappend pin_fields [lmap value $region {expr {round($value * $dbu)}}]
}

# ---------------------------------------------------------------- design repair
# On placement estimates, ahead of the route. On global-route parasitics
# repair_design reroutes each net it changes, and in the partition the maze
# router stopped on one of them (GRT-0183). The margin stands for the routed
# wire that the estimates miss, as in the partition.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement -max_displacement {1000 300}

# ---------------------------------------------------------------- global route
# A few gcells at the tile pin fields may stay over capacity, which the
# detailed router resolves, so the router may finish congested there.
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose
report_overflow $build_dir/reports/grt_overflow_before_repair.txt

# ---------------------------------------------------------------- incremental repair
estimate_parasitics -global_routing
set stage grt_before_repair
source $flow_dir/scripts/report_stage.tcl

repair_timing -setup -setup_margin $setup_margin

# Functional mode hides the hold paths into the scan enables, as in the
# tree stage, so the second round runs with scan_en free and, as there, with
# no setup check on the paths from scan_en. With that check the round left
# -254 ps on the dispatcher's scan enables and resized 550 cells, which took
# setup from +1.8 to -103.1 ps at SS (run top-j1).
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -setup -from [get_ports $scan_enable]
set_case_analysis 0 [get_ports $scan_enable]

# ---------------------------------------------------------------- hold leftovers
# Repair leaves endpoints whose whole fan-in also carries a setup-critical
# path, such as dma_valid into u_dma_steer. A delay cell at the endpoint's
# own pin mends them where its setup slack allows.
# Delays are rough figures at FF; the cells are chained as far as needed.
set delay_cells {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 30 HB3xp67_ASAP7_75t_R 45 HB4xp67_ASAP7_75t_R 60}
# The path ends go stale at the next timing query, so they are read first.
set shortfalls {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -slack_max 0.0] {
  if {[$path_end is_check]} {
    lappend shortfalls [list [get_full_name [$path_end pin]] \
      [expr {$hold_margin - [sta::time_sta_ui [$path_end slack]]}]]
  }
}
set leftover 0
foreach shortfall $shortfalls {
  lassign $shortfall pin_name deficit
  set pin [get_pins $pin_name]
  set room [expr {[get_property $pin slack_max] - $setup_margin}]
  if {$room < 2 * $deficit} {
    puts "grt: hold at $pin_name left, [format %.1f $deficit] ps short, [format %.1f $room] ps of setup"
    continue
  }
  while {$deficit > 0} {
    foreach {cell covers} $delay_cells {
      if {$covers >= $deficit} {
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -buffer_name hold_pin_$leftover -net_name hold_pin_net_$leftover
    set deficit [expr {$deficit - $covers}]
    incr leftover
  }
}
puts "grt: $leftover delay cells at hold endpoints"
set_dont_use $hold_delay_cells

global_route -start_incremental -allow_congestion
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement -max_displacement {1000 300}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_repair.rpt

# ---------------------------------------------------------------- second setup round
# Hold repair and legalization lengthen some repaired nets. The DMA data
# ports' hold delay cells, spread around the dispatcher fences, went from
# +1.2 ps at SS after the first setup round to -264.5 ps once legalized and
# routed again, and nothing later in the flow repairs setup on new wires
# (run top-k1). As in the partition, setup is repaired once more on the new
# routes, without removing buffers, which would undo hold repair. On the
# same database after a fresh route this took -196.7 ps to +0.1 ps at SS
# by resizing 24 cells, and left hold as it was.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
global_route -start_incremental -allow_congestion
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement -max_displacement {1000 300}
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
set overflow [report_overflow $build_dir/reports/grt_overflow.txt]
write_db $build_dir/5_grt.odb
if {$overflow > 0} {
  error "grt: $overflow overflows outside the tile pin fields, see $build_dir/reports/grt_overflow.txt"
}
