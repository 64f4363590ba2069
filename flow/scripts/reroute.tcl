# ----------------------------------------------------------------------
# reroute.tcl   route again the nets that an ECO round left shorted
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
set source_db $::env(REROUTE_SOURCE)
set target_db $::env(REROUTE_TARGET)
read_db $build_dir/$source_db.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- shorted nets
# The incremental global route of an ECO round can leave guides across a
# macro, and the detailed router then shorts the net to the macro and its
# supply pins: issue_command_a[13] and [14] over the tag macro, 16 shorts
# after the third round of run tile-e13. Those nets lose their wires and
# are routed again from new guides.
set report [open $build_dir/reports/${source_db}_drc.rpt]
set nets {}
set macro_nets {}
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: net $name of the DRC report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      foreach {match net_name} [regexp -all -inline {net:(\S+)} $line] {
        dict lappend macro_nets $net_name $inst
      }
    }
  }
}
close $report
puts "reroute: [llength $nets] nets with violations: [lmap net $nets {$net getName}]"
if {[llength $nets] == 0} {
  write_db $build_dir/$target_db.odb
  exit
}

# ---------------------------------------------------------------- macro pins
# A net shorted at a macro's edge pin came down onto it from the layer
# above, inside the macro, onto the macro's supply pins beneath the strap:
# two nets of bank B's data macro in run tile-h1, through the detailed
# route, four ECO rounds and this stage. For the routes, the layer above
# each such pin is blocked for 0.4 um into the macro, so that the pin is
# reached along its own layer from outside.
set dbu [$block getDbUnitsPerMicron]
set guards {}
dict for {net_name insts} $macro_nets {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $insts $inst] < 0} {
      continue
    }
    set pin_layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set pin_layer [$geometry getTechLayer]
      }
    }
    set above [[$block getTech] findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
    set pin [$iterm getBBox]
    set macro [$inst getBBox]
    set depth [expr {round(0.4 * $dbu)}]
    set margin [expr {round(0.2 * $dbu)}]
    if {abs([$pin xMax] - [$macro xMax]) < abs([$pin xMin] - [$macro xMin])} {
      set x0 [expr {[$pin xMax] - $depth}]
      set x1 [$pin xMax]
    } else {
      set x0 [$pin xMin]
      set x1 [expr {[$pin xMin] + $depth}]
    }
    lappend guards [odb::dbObstruction_create $block $above $x0 [expr {[$pin yMin] - $margin}] \
      $x1 [expr {[$pin yMax] + $margin}]]
    puts "reroute: [$above getName] blocked over [$inst getName]/[[$iterm getMTerm] getName] of $net_name"
  }
}

# ---------------------------------------------------------------- route
# The partition sets these in its settings, the top in its global-route
# stage, whose values are repeated here.
if {![info exists clock_routing_layer]} {
  set clock_routing_layer M4
  set layer_adjustment    {M2 0.50 M3 0.15 M4 0.30 M5 0.10}
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(ROUTE_REGIONS)]} {
  source $::env(ROUTE_REGIONS)
}

# Without a fresh global route the incremental one does not see the routed
# nets' usage, and its new guides ran the top's shorted nets through the
# full pin field: 380 markers after the first pass of the detailed router.
global_route -allow_congestion -congestion_report_file $build_dir/reports/${target_db}_congestion_start.rpt
global_route -start_incremental -allow_congestion
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${target_db}_congestion.rpt
detailed_route -droute_end_iter 24 -output_drc $build_dir/reports/${target_db}_drc.rpt -verbose 1
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/${target_db}_drc.rpt]]]
puts "reroute: $violations violations after the route"
write_db $build_dir/$target_db.odb
