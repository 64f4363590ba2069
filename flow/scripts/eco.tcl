# ----------------------------------------------------------------------
# eco.tcl   slew and hold ECO round on a routed database
# ----------------------------------------------------------------------

set timing_corners  {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
set eco_slew_margin 20               ;# percent
set eco_hold_margin 10.0             ;# ps
set eco_source      $::env(ECO_SOURCE)
set eco_target      $::env(ECO_TARGET)
set hold_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl
read_db $build_dir/$eco_source.odb
if {[info exists tile_master]} {
  read_liberty -corner slow $tile_views/${tile_master}_ss.lib
  read_liberty -corner fast $tile_views/${tile_master}_ff.lib
}
source $platform(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $flow_dir/$::env(LEVEL)/func.sdc
set block [ord::get_db_block]
file delete -force $build_dir/reports/${eco_target}_drc.rpt

# ---------------------------------------------------------------- extracted parasitics
# The resizer cannot mix these with its own estimates (EST-0104), so nets
# that it changes are timed without wire. A second round on the extraction
# of the first catches what that hides.
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/$eco_source.spef
}
set stage ${eco_target}_before
source $flow_dir/scripts/report_stage.tcl

# ---------------------------------------------------------------- net fingerprints
proc net_fingerprints {block} {
  set prints {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set prints [$net getName] [lsort $terms]
  }
  return $prints
}

set before [net_fingerprints $block]

# ---------------------------------------------------------------- incremental session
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

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# A fresh global route gives the incremental router the routed nets' usage.
# It leaves gcells over capacity that the detailed router had resolved, and
# without -allow_congestion the incremental route spends minutes in its maze
# stage on them.
global_route -allow_congestion -congestion_report_file $build_dir/reports/${eco_target}_congestion_start.rpt
global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------- cells before
# Cells that keep their master are held in legalization, so cells added
# from here on, the clock leaf copies included, are placed by it.
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- clock leaves
# The tree stage judges clock-pin slew on estimated wires. On the routed top
# one gated leaf of the DMA steering registers reached 77.7 ps at SS in the
# extraction and 71.4 ps at TT in sign-off, against 60 (run top-e8). Where a
# level sets a bound, each driver of a register clock pin over it gets a
# copy for the far half of its sinks. The driver stays where it is.
if {[info exists ::env(ECO_CLOCK_PIN_SLEW)]} {
  source $flow_dir/scripts/clock_split.tcl
  set slow_leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::env(ECO_CLOCK_PIN_SLEW)} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set slow_leaves [[$other getInst] getName] [$other getInst]
      }
    }
  }
  set leaf_index 0
  dict for {name driver} $slow_leaves {
    lassign [split_sinks $driver] low high
    if {[llength $low] == 0} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [centroid $low] low_x low_y
    lassign [centroid $high] high_x high_y
    set far $high
    if {abs($low_x - $driver_x) + abs($low_y - $driver_y) > abs($high_x - $driver_x) + abs($high_y - $driver_y)} {
      set far $low
    }
    clone_driver $driver $far eco_leaf_${eco_target}_$leaf_index
    incr leaf_index
  }
  puts "eco: $leaf_index clock leaves split"
}

# ---------------------------------------------------------------- slew repair
# Timing is closed by the threshold swaps of the final stage. What routing
# leaves over the slew limit, on long nets from the channel mouths and on
# scan connections, needs buffers, and so new wires.
# ---------------------------------------------------------------- long nets
# repair_design times the nets that it changes without wire. In earlier
# rounds it left BUFx2 on 40 to 50 um of wire and a BUFx16f whose 25 loads
# lie 50 um away, all near 500 ps once extracted, and it does not mend them
# in a later round either (run tile-e10). Each net over the slew limit in the
# extraction gets a buffer at the centre of its loads, or of each half of
# them where they are spread wide, and a weak buffer driving it is made
# strong. A gate gets a buffer near itself.
# Where a level sets a segment length (ECO_LONG_NET_SEGMENT), a way longer
# than one segment gets repeaters spaced evenly along it, and a single load
# gets none at itself. On the partition's full channels beside the data
# macros such chains detoured on M2 and M3 and one round left 16 shorts
# (run tile-e13), so the partition sets none.
# Where a level sets a least distance (ECO_LONG_NET_MIDWAY), a group further
# than that whose straight line crosses a macro gets a buffer half way along
# the L-shaped path around the macros, and a single load gets none at itself.
# A buffer at a single load leaves the whole path to one wire: each round of
# run tile-e14 stacked one more at the inverter before the command buffer,
# and the wire from the west port buffer (net1321, 117 um apart) was routed
# over 234 um through the copies' strips, 419 ps at SS.
set long_net_buffer    BUFx12f_ASAP7_75t_SL
set long_net_span      30.0          ;# um, spread of loads that is split
set long_net_reach     10.0          ;# um from the driver to a load group
set strong_drivers     {BUFx12f BUFx16f BUFx24}
set dbu [$block getDbUnitsPerMicron]

with_output_to_variable slew_report { report_check_types -max_slew -violators }
set violators {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne "" && [lsearch -exact $violators [get_full_name $net]] < 0} {
      lappend violators [get_full_name $net]
    }
  }
}

proc centre_of {loads} {
  global dbu
  set x [expr {[::tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
  set y [expr {[::tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads])}]
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ---------------------------------------------------------------- paths around macros
# A path is a list of corners in um, x y x y and so on
proc way_length {way} {
  set length 0.0
  foreach {x0 y0} [lrange $way 0 end-2] {x1 y1} [lrange $way 2 end] {
    set length [expr {$length + hypot($x1 - $x0, $y1 - $y0)}]
  }
  return $length
}

proc point_on {way fraction} {
  if {[llength $way] == 4} {
    lassign $way x0 y0 x1 y1
    return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
  }
  set left [expr {$fraction * [way_length $way]}]
  foreach {x0 y0} [lrange $way 0 end-2] {x1 y1} [lrange $way 2 end] {
    set leg [expr {hypot($x1 - $x0, $y1 - $y0)}]
    if {$leg > 0.0 && $left <= $leg} {
      set t [expr {$left / $leg}]
      return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    }
    set left [expr {$left - $leg}]
  }
  return [lrange $way end-1 end]
}

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc crosses {boxes way} {
  set steps [expr {max(1, int(ceil([way_length $way] / 0.5)))}]
  for {set step 0} {$step <= $steps} {incr step} {
    if {[inside $boxes {*}[point_on $way [expr {double($step) / $steps}]]]} {
      return 1
    }
  }
  return 0
}

# Of the two L-shaped paths, the first that keeps clear of every macro
proc way_around {boxes from_x from_y x y} {
  if {![crosses $boxes [list $from_x $from_y $x $y]]} {
    return ""
  }
  foreach way [list [list $from_x $from_y $x $from_y $x $y] [list $from_x $from_y $from_x $y $x $y]] {
    if {![crosses $boxes $way]} {
      return $way
    }
  }
  return ""
}

# The buffer slides from the middle of the path out of the fences, so that
# neither copy nor a checker takes in a cell of a passing net.
proc midway {way boxes} {
  set length [way_length $way]
  for {set offset 0.0} {$offset < $length / 2.0} {set offset [expr {$offset + 1.0}]} {
    foreach fraction [list [expr {0.5 + $offset / $length}] [expr {0.5 - $offset / $length}]] {
      if {![inside $boxes {*}[point_on $way $fraction]]} {
        return $fraction
      }
    }
  }
  return ""
}

proc box_um {box margin} {
  global dbu
  list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]
}

# A path along a macro's edge is taken as clear, since the rows below the
# data macros carry their horizontal wires on M2.
if {[info exists ::env(ECO_LONG_NET_MIDWAY)]} {
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [box_um [$inst getBBox] 0.0]
    }
  }
  set fence_boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL" && [$region getRegionType] eq "EXCLUSIVE"} {
      foreach box [$region getBoundaries] {
        lappend fence_boxes [box_um $box 0.0]
      }
    }
  }
}

set long_nets 0
set group_buffers 0
set midway_buffers 0
foreach net_name $violators {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set driver_cell [get_cells -of_objects $driver]
  set driver_master [get_property $driver_cell ref_name]
  lassign [[sta::sta_to_db_inst $driver_cell] getLocation] driver_x driver_y
  set from_x [expr {$driver_x / double($dbu)}]
  set from_y [expr {$driver_y / double($dbu)}]

  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set groups [list $loads]
  if {[llength $loads] > 1 && max($width, $height) > $long_net_span} {
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }

  # Stops as fractions of the way from the driver to the group's centre
  set gate [expr {![string match BUF* $driver_master] && ![string match INV* $driver_master]}]
  foreach group $groups {
    lassign [centre_of $group] x y
    set reach [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set stops {}
    if {[info exists ::env(ECO_LONG_NET_SEGMENT)]} {
      set segments [expr {max(1, int(ceil($reach / $::env(ECO_LONG_NET_SEGMENT))))}]
      if {[llength $group] > 1 && ($gate || $reach > $long_net_reach || [llength $groups] > 1)} {
        lappend stops 1.0
      }
      for {set stop [expr {$segments - 1}]} {$stop > 0} {incr stop -1} {
        lappend stops [expr {double($stop) / $segments}]
      }
      if {$gate} {
        lappend stops [expr {0.25 / $segments}]
      }
    } elseif {$gate} {
      lappend stops 0.25
    } elseif {$reach > $long_net_reach || [llength $groups] > 1} {
      lappend stops 1.0
    }

    set way [list $from_x $from_y $x $y]
    if {[info exists ::env(ECO_LONG_NET_MIDWAY)] && $reach > $::env(ECO_LONG_NET_MIDWAY)} {
      set around [way_around $macro_boxes $from_x $from_y $x $y]
      if {$around ne ""} {
        set middle [midway $around [concat $macro_boxes $fence_boxes]]
      }
      if {$around ne "" && $middle ne ""} {
        set way $around
        if {[llength $group] == 1} {
          set stops [lsearch -all -inline -exact -not $stops 1.0]
        }
        set stops [lsort -real -decreasing [concat $stops $middle]]
        incr midway_buffers
      }
    }

    # Each stop's buffer drives the one beyond it, from the loads back
    set pins [lmap load $group {lindex $load 0}]
    foreach stop $stops {
      lassign [point_on $way $stop] stop_x stop_y
      insert_buffer -buffer_cell $long_net_buffer -load_pins $pins -location [list $stop_x $stop_y] \
        -buffer_name eco_long_$group_buffers -net_name eco_long_net_$group_buffers
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
        -filter "direction == output"]]
      set pins [get_pins [get_full_name $buffer]/A]
      incr group_buffers
    }
  }

  set strong 0
  foreach prefix $strong_drivers {
    if {[string match ${prefix}_* $driver_master]} {
      set strong 1
    }
  }
  if {!$strong && [string match BUF* $driver_master]} {
    replace_cell $driver_cell [lindex [get_lib_cells */$long_net_buffer] 0]
  }
  incr long_nets
}
puts "eco: $long_nets nets over the slew limit, $group_buffers buffers at their loads"
if {[info exists ::env(ECO_LONG_NET_MIDWAY)]} {
  puts "eco: $midway_buffers of them half way around the macros"
}

# The new nets are timed without wire, so a buffer could be left driving a
# long net that the router then makes slow. Where a level sets it, a length
# bound splits such nets by geometry alone.
if {[info exists ::env(ECO_MAX_WIRE)]} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -max_wire_length $::env(ECO_MAX_WIRE)
} else {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
}

# ---------------------------------------------------------------- hold
# No setup repair here: its clones and buffers are timed without wire, and
# once routed one round took the partition from -6.7 to -320 ps. Setup is
# closed by the threshold swaps of the final stage, which keep every wire.
# Functional mode holds scan_en by case analysis, so a second hold round runs
# with it free, as in the clock tree stage. Its way through the scan enable
# buffers to the far clock gates takes 2 ns at SS, which misses setup at the
# functional period, and the resizer refused to add hold delay on such paths
# (RSZ-0064, -4.7 ps left on the west port registers, run top-r9). Shift mode
# times that setup at its own period, so this round ignores it.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

# ---------------------------------------------------------------- legalization
# Cells that kept their master are held, so that only new and resized cells
# move and few finished wires are lost.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- changed nets
# The router keeps a net's old wires, so every net whose cells changed, moved
# or were added loses them here.
set after [net_fingerprints $block]
set changed 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}

puts "eco: $changed nets changed"
if {$changed == 0} {
  file copy -force $build_dir/$eco_source.odb $build_dir/$eco_target.odb
  exit
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${eco_target}_congestion.rpt

# ---------------------------------------------------------------- fill and route
# Decap cells carry metal, so a new fill would land on finished wires. The
# old fill goes back wherever its sites are still free, and the gaps left by
# moved cells get plain fillers, which hold only the rails.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set occupied "$x,[$box yMin]" 1
  }
}

set db [ord::get_db]
set restored 0
foreach filler $fillers {
  lassign $filler name master_name location orient
  lassign $location x0 y0
  set master [$db findMaster $master_name]
  set free 1
  for {set x $x0} {$x < $x0 + [$master getWidth]} {incr x $site_width} {
    if {[dict exists $occupied "$x,$y0"]} {
      set free 0
      break
    }
  }
  if {$free} {
    for {set x $x0} {$x < $x0 + [$master getWidth]} {incr x $site_width} {
      dict set occupied "$x,$y0" 1
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $fillers] fill cells restored"

set gap_filler [$db findMaster FILLERxp5_ASAP7_75t_R]
set gap_fills 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  for {set site 0} {$site < [$row getSiteCount]} {incr site} {
    set x [expr {$x0 + $site * $site_width}]
    if {[dict exists $occupied "$x,$y0"]} {
      continue
    }
    set inst [odb::dbInst_create $block $gap_filler FILLER_${eco_target}_$gap_fills]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
    incr gap_fills
  }
}
puts "eco: $gap_fills sites filled with [$gap_filler getName]"

global_connect
check_placement -verbose

set eco_end_iteration 24
# The router can stop on a pin of an untouched net that it finds no access
# point for (DRT-1231). That net loses its wires too, and the route runs again.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter $eco_end_iteration \
         -output_drc $build_dir/reports/${eco_target}_drc.rpt -verbose 1} message]} {
    break
  }
  set log [exec cat $::env(ECO_LOG)]
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} [lindex [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $log] end] -> pin_name]} {
    error $message
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  puts "eco: no access point on $pin_name, net [$net getName] routed again"
  global_route -start_incremental -allow_congestion
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
}
if {$attempt == 3} {
  error "eco: detailed route stopped three times on pins without access points"
}

set antenna_nets [check_antennas -report_file $build_dir/reports/${eco_target}_antenna.txt]
puts "eco: $antenna_nets nets break an antenna rule"
write_db $build_dir/$eco_target.odb
