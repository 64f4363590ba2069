# ----------------------------------------------------------------------
# tile_seq_b_slew.tcl   fence-aware slew repair on the extraction
# ----------------------------------------------------------------------

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/tile_seq/settings.tcl
set slew_source $::env(SLEW_SOURCE)
set slew_target $::env(SLEW_TARGET)
read_db $build_dir/$slew_source.odb
source $platform(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $flow_dir/tile_seq/func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $build_dir/reports/$slew_target.txt w]
file delete -force $build_dir/reports/${slew_target}_drc.rpt

set slew_limit    320.0              ;# ps, the specification's
set slew_margin   0.06               ;# of the limit
set group_buffer  BUFx12f_ASAP7_75t_SL
set group_span    30.0               ;# um, spread of loads that is split
set strong_drivers {BUFx12f BUFx16f BUFx24}

proc note {text} {
  global log
  puts $text
  puts $log $text
}

# ---------------------------------------------------------------- parasitics
# Extracted in a session of its own, since extraction drops the router's
# patches: routed on, they broke 146 nets (run tile-b7's first attempt).
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/$slew_source.spef
}

# ---------------------------------------------------------------- nets near the limit
# Every corner is asked on its own: the scan enable net that the second ECO
# round left at 320.8 ps is over the limit at the fast corner only (run
# tile-b6). The limit is lowered by the margin for this session, which also
# puts it on the macros' pins, where the kit's views set none: those are left
# out. The report is built as a list, since with_output_to_variable runs it
# in a scope of its own.
set_max_transition [expr {$slew_limit * (1.0 - $slew_margin)}] [current_design]
set violators {}
foreach corner [dict keys $timing_corners] {
  with_output_to_variable slew_text [list report_check_types -max_slew -violators -corner $corner]
  set count 0
  foreach line [split $slew_text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin_name slew]} {
      continue
    }
    set pin [get_pins $pin_name]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    note [format "  %-5s %-56s %7.1f ps  %s" $corner $pin_name $slew $net]
    if {[lsearch -exact $violators $net] < 0} {
      lappend violators $net
    }
    incr count
  }
  note [format "%-5s %4d pins over %.1f ps" $corner $count [expr {$slew_limit * (1.0 - $slew_margin)}]]
}
if {[llength $violators] == 0} {
  error "slew: no pin near the limit, nothing to repair"
}

# ---------------------------------------------------------------- buffers by fence
# Round two's buffer on the scan enable net drove loads in copy B's fence and
# in the comparator's, so it joined neither fence and the legalizer put it
# 12 um west of its loads, whose wires then reached 320.8 ps. Here each
# fence's loads get a buffer of their own, placed at their centre and added
# to that fence. Loads outside any fence form one more group. A single load
# stays on the driver, which is made strong where it is a weak buffer
# (net4313, a BUFx2 with 88 um of wire to one inverter, 318.4 ps at SS).
proc fence_of {pin} {
  set group [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getGroup]
  expr {$group eq "NULL" ? "" : [$group getName]}
}

proc centre_of {loads} {
  global dbu
  set x [expr {[::tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
  set y [expr {[::tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads])}]
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

set buffers 0
set changed_nets {}
foreach net_name $violators {
  set net [get_nets $net_name]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    note "  $net_name is a clock net, left to the frozen tree"
    continue
  }
  set by_fence {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    dict lappend by_fence [fence_of $pin] [list $pin $x $y]
  }
  set net_buffers $buffers
  dict for {fence loads} $by_fence {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set groups [list $loads]
    if {[llength $loads] > 1 && max($width, $height) > $group_span} {
      set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
      set half [expr {[llength $sorted] / 2}]
      set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    foreach group $groups {
      if {[llength $group] < 2} {
        continue
      }
      lassign [centre_of $group] x y
      set pins [lmap load $group {lindex $load 0}]
      insert_buffer -buffer_cell $group_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name eco_slew_$buffers -net_name eco_slew_net_$buffers
      set new_net [get_nets -of_objects [lindex $pins 0]]
      set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]]
      if {$fence ne ""} {
        [$block findGroup $fence] addInst $buffer
      }
      lappend changed_nets [get_full_name $new_net]
      note [format "  %-20s %3d loads of %s in %-10s at %6.2f %6.2f" [$buffer getName] [llength $group] \
        $net_name [expr {$fence eq "" ? "no fence" : $fence}] $x $y]
      incr buffers
    }
  }
  if {$buffers > $net_buffers} {
    lappend changed_nets $net_name
    continue
  }

  # A single load far from a weak buffer: the buffer is made strong
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_cell [get_cells -of_objects $driver]
  set driver_master [get_property $driver_cell ref_name]
  set strong 0
  foreach prefix $strong_drivers {
    if {[string match ${prefix}_* $driver_master]} {
      set strong 1
    }
  }
  if {$strong || ![string match BUF* $driver_master]} {
    note "  $net_name has no group of two loads and a $driver_master driver, left as it is"
    continue
  }
  set input_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $driver_cell]/A]]]
  replace_cell $driver_cell [lindex [get_lib_cells */$group_buffer] 0]
  lappend changed_nets $net_name $input_net
  note [format "  %-20s %s to %s, driving %s" [get_full_name $driver_cell] $driver_master $group_buffer $net_name]
}
note "[llength $violators] nets near the limit, $buffers buffers added"

# ---------------------------------------------------------------- legalization
# Cells that kept their master are held, so that only the new buffers move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {![string match eco_slew_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  note [format "  %-20s placed at %6.2f %6.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ---------------------------------------------------------------- fill
# The old fill goes back wherever its sites are still free, and the gaps
# left by the new buffers get plain fillers.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set occupied "$x,[$box yMin]" 1
  }
}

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

set gap_filler [$db findMaster FILLERxp5_ASAP7_75t_R]
set gap_fills 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  for {set site 0} {$site < [$row getSiteCount]} {incr site} {
    set x [expr {$x0 + $site * $site_width}]
    if {[dict exists $occupied "$x,$y0"]} {
      continue
    }
    set inst [odb::dbInst_create $block $gap_filler FILLER_${slew_target}_$gap_fills]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
    incr gap_fills
  }
}
note "$restored of [llength $fillers] fill cells restored, $gap_fills sites filled with [$gap_filler getName]"
global_connect
check_placement -verbose

# ---------------------------------------------------------------- route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/reports/${slew_target}_congestion_start.rpt
global_route -start_incremental -allow_congestion
foreach net_name $changed_nets {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${slew_target}_congestion.rpt

# The router can stop on a pin of an untouched net that it finds no access
# point for (DRT-1231). That net loses its wires too, and the route runs again.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter 24 \
         -output_drc $build_dir/reports/${slew_target}_drc.rpt -verbose 1} message]} {
    break
  }
  set route_log [exec cat $::env(SLEW_LOG)]
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} \
        [lindex [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $route_log] end] -> pin_name]} {
    error $message
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  note "no access point on $pin_name, net [$net getName] routed again"
  global_route -start_incremental -allow_congestion
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
}
if {$attempt == 3} {
  error "slew: detailed route stopped three times on pins without access points"
}

set markers [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/${slew_target}_drc.rpt]]]
set antenna_nets [check_antennas -report_file $build_dir/reports/${slew_target}_antenna.txt]
note "$markers router markers, $antenna_nets antenna nets"
close $log
write_db $build_dir/$slew_target.odb
