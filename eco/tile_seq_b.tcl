# ----------------------------------------------------------------------
# tile_seq_b.tcl   stepping B logic ECO on the routed partition
# ----------------------------------------------------------------------

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/tile_seq/settings.tcl
source [file dirname [info script]]/netlist_diff.tcl
source [file dirname [info script]]/census.tcl
set base_dir $::env(BASE_DIR)
read_db $base_dir/6_final.odb
source $platform(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $flow_dir/tile_seq/func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set log   [open $build_dir/reports/patch.txt w]

set max_registers 16             ;# changed and new registers together
set max_cells     200            ;# logic cells copied from the new netlist
set name_prefix   stepb

proc note {text} {
  global log
  puts $text
  puts $log $text
}

# ---------------------------------------------------------------- starting point
proc net_fingerprints {} {
  global block
  set prints {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list PIN [$bterm getName]]
    }
    dict set prints [$net getName] [lsort $terms]
  }
  return $prints
}

# ---------------------------------------------------------------- netlist comparison
netlist::read base $base_dir/1_synth.v
netlist::read new  $build_dir/1_synth.v
netlist::flatten base tile_seq
netlist::flatten new  tile_seq
set comparison [netlist::compare base new]
set base_points [dict get $comparison base_points]
set new_points  [dict get $comparison new_points]
set shared_base [dict get $comparison shared_base]

note "eco: [dict get $comparison proved] endpoints restructured by synthesis and proved equal"
note "eco: [llength [dict get $comparison unproved]] endpoints restructured and equal over 1024 random patterns"
note "eco: [dict get $comparison paired] unnamed registers paired by their data input"

set changed_registers {}
set changed_points    {}
foreach key [dict get $comparison changed] {
  lassign [split $key :] pin
  set name [lindex [dict get $base_points $key] 0]
  switch -glob -- $key {
    CLK:* {
      error "eco: the clock of $name changes, which the ECO cannot make"
    }
    D:* {
      lappend changed_registers $name
    }
  }
  lappend changed_points $key
  note "eco: changed  $key"
}

set new_registers {}
foreach key [dict get $comparison added] {
  set name [lindex [dict get $new_points $key] 0]
  set type $netlist::cell_new($name)
  if {[string match D:* $key]} {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $type]} {
      error "eco: new register $name is a $type, which has no scan twin"
    }
    lappend new_registers $name
    note "eco: new      $key ($type)"
  } elseif {![string match CLK:* $key] && ![string match ENA:gate:* $key]} {
    error "eco: new endpoint $key is neither a register nor a clock gate"
  }
}
foreach key [dict get $comparison dropped] {
  if {![string match CLK:gate:* $key] && ![string match ENA:gate:* $key]} {
    error "eco: the new netlist drops $key"
  }
}

set register_count [expr {[llength $changed_registers] + [llength $new_registers]}]
if {[llength $changed_points] + [llength $new_registers] == 0} {
  error "eco: the two netlists compute the same function, nothing to change"
}
if {$register_count > $max_registers} {
  error "eco: $register_count registers change, more than $max_registers"
}

# ---------------------------------------------------------------- database names
proc unique_name {kind wanted} {
  global block
  set name $wanted
  set index 0
  while {($kind eq "inst" && [$block findInst $name] ne "NULL") || ($kind eq "net" && [$block findNet $name] ne "NULL")} {
    set name "${wanted}_[incr index]"
  }
  return $name
}

proc hierarchy_of {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 $slash]
}

proc new_cell_name {synth_name} {
  global name_prefix
  set local [string range $synth_name [string length [hierarchy_of $synth_name]] end]
  regsub -all {[^A-Za-z0-9_]} $local _ local
  return [unique_name inst "[hierarchy_of $synth_name]${name_prefix}_[string trim $local _]"]
}

proc new_net {hierarchy} {
  global block name_prefix
  set net [odb::dbNet_create $block [unique_name net "${hierarchy}${name_prefix}_net"]]
  $net setSigType SIGNAL
  return $net
}

# The database escapes the brackets of names that are not bus bits
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Net of the database that carries a base netlist net. A port whose only
# load is its port buffer is taken behind the buffer.
proc database_net {class} {
  global block
  lassign $netlist::driver_base($class) kind name pin
  switch -- $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
        return NULL
      }
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[netlist::is_buffer [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            return $output
          }
        }
      }
      return $net
    }
    cell {
      set inst [$block findInst [database_name $name]]
      if {$inst eq "NULL"} {
        return NULL
      }
      set type $netlist::cell_base($name)
      set master [[$inst getMaster] getName]
      if {[netlist::function $master] ne [netlist::function $type] &&
          !([string match DFFHQN* $type] && [string match SDFH* $master])} {
        return NULL
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        return NULL
      }
      return [$iterm getNet]
    }
  }
  return NULL
}

# ---------------------------------------------------------------- incremental routing
# As in the flow's own ECO rounds: a fresh global route gives the
# incremental router the usage of the routed nets, and fill comes out so
# that the new cells find free sites.
set census_before [cell_census]
set nets_before   [net_fingerprints]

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
global_route -allow_congestion -congestion_report_file $build_dir/reports/patch_congestion_start.rpt
global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------- new registers
# Scan twins of the new netlist's flip-flops, under its names. Their clock,
# scan enable and scan input are joined once they are placed.
set created {}
array set realized {}
foreach name $new_registers {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $netlist::cell_new($name) -> drive vt
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [database_name $name]]
  set output [new_net [hierarchy_of $name]]
  [$inst findITerm QN] connect $output
  foreach {pin class} $netlist::pins_new($name) {
    if {$pin eq "QN"} {
      set realized($class) $output
    }
  }
  lappend created $inst
}

# ---------------------------------------------------------------- logic copy
# Each changed cone is copied from the new netlist down to the nets that
# the database already carries: register outputs, ports, macro pins and
# every net whose structure is the same in both netlists.
set copied 0
proc realize {class} {
  global realized shared_base created copied max_cells block db
  if {[info exists realized($class)]} {
    return $realized($class)
  }
  set id [netlist::signature new $class]
  if {[dict exists $shared_base $id]} {
    foreach base_class [dict get $shared_base $id] {
      set net [database_net $base_class]
      if {$net ne "NULL"} {
        set realized($class) $net
        return $net
      }
    }
  }
  if {![netlist::is_logic new $class]} {
    error "eco: net $class of the new netlist has no counterpart in the database ($netlist::driver_new($class))"
  }
  lassign $netlist::driver_new($class) kind name pin
  set type $netlist::cell_new($name)
  if {[incr copied] > $max_cells} {
    error "eco: more than $max_cells cells to copy"
  }
  set inst [odb::dbInst_create $block [$db findMaster $type] [new_cell_name $name]]
  lappend created $inst
  set output [new_net [hierarchy_of $name]]
  [$inst findITerm $pin] connect $output
  set realized($class) $output
  foreach {input input_class} $netlist::pins_new($name) {
    if {![netlist::is_output $type $input]} {
      [$inst findITerm $input] connect [realize $input_class]
    }
  }
  return $output
}

set old_nets {}
foreach key $changed_points {
  lassign [dict get $base_points $key] name pin
  set new_class [lindex [dict get $new_points $key] 2]
  set net [realize $new_class]
  if {[string match port:* $key]} {
    set bterm [$block findBTerm $pin]
    lappend old_nets [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[$block findInst [database_name $name]] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}

# A new register behind a clock gate that the base lacks takes the gate's
# enable as a multiplexer in front of its data input.
set muxed {}
foreach name $new_registers {
  set inst [$block findInst [database_name $name]]
  set data_class  ""
  set clock_class ""
  foreach {pin class} $netlist::pins_new($name) {
    switch -- $pin {
      D   { set data_class $class }
      CLK { set clock_class $class }
    }
  }
  set data [realize $data_class]
  lassign $netlist::driver_new($clock_class) kind gate
  set clock_gate ""
  if {$kind eq "cell" && [netlist::is_gate $netlist::cell_new($gate)]} {
    set key $netlist::key_new($gate)
    if {[info exists netlist::register_base($key)] && "ENA:$key" ni $changed_points} {
      set clock_gate $netlist::register_base($key)
    } else {
      foreach {pin class} $netlist::pins_new($gate) {
        if {$pin eq "ENA"} {
          set enable [realize $class]
        }
      }
      set hierarchy [hierarchy_of $name]
      set cells {}
      foreach cell {INVx1 INVx1 AO22x1} {
        set cell_inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] \
          [unique_name inst "${hierarchy}${name_prefix}_enable"]]
        lappend cells $cell_inst
        lappend created $cell_inst
      }
      lassign $cells enable_inverter output_inverter mux
      set enable_low [new_net $hierarchy]
      set state      [new_net $hierarchy]
      set muxed_data [new_net $hierarchy]
      [$enable_inverter findITerm A] connect $enable
      [$enable_inverter findITerm Y] connect $enable_low
      [$output_inverter findITerm A] connect [[$inst findITerm QN] getNet]
      [$output_inverter findITerm Y] connect $state
      [$mux findITerm A1] connect $enable
      [$mux findITerm A2] connect $data
      [$mux findITerm B1] connect $enable_low
      [$mux findITerm B2] connect $state
      [$mux findITerm Y]  connect $muxed_data
      set data $muxed_data
      lappend muxed $name
      note "eco: $name sits behind new clock gate $gate, whose enable becomes a multiplexer in its data input"
    }
  }
  [$inst findITerm D] connect $data
  dict set clock_gates $name $clock_gate
}
foreach inst $created {
  note [format "eco: created %-44s %s" [$inst getName] [[$inst getMaster] getName]]
}
note "eco: [llength $created] cells created, $copied of them copied logic"

# ---------------------------------------------------------------- sweep
# Logic of the old cones that now drives nothing goes, down to the first
# net that still has a load.
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept {}
proc sweep {net} {
  global swept
  if {$net eq "NULL" || [has_load $net]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    return
  }
  set type [[$driver getMaster] getName]
  if {[netlist::is_sequential $type] || [[$driver getMaster] isBlock]} {
    return
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[has_load [$iterm getNet]]} {
        return
      }
      lappend outputs [$iterm getNet]
    } else {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  foreach output [lsort -unique $outputs] {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach net $old_nets {
  sweep $net
}
note "eco: [llength $swept] cells of the old cones removed"

# ---------------------------------------------------------------- placement
# New cells start at the mean place of the cells they connect to and join
# the fence of their hierarchy. Every other cell is held while they are
# legalized, so that no finished wire but theirs is lost.
set fences [dict create $copy_a_instance copy_a $copy_b_instance copy_b \
  $comparator_instance comparator $read_check_instance read_check]
array set fence_box {}
foreach inst $created {
  set name [$inst getName]
  set top  [lindex [split $name /] 0]
  if {[string first / $name] > 0 && [dict exists $fences $top]} {
    set group [$block findGroup [dict get $fences $top]]
    $group addInst $inst
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set fence_box($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

array set position {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $created {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set terms [$net getITerms]
      if {[llength $terms] > 40} {
        continue
      }
      foreach other $terms {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst} {
          continue
        }
        if {[info exists position($other_name)]} {
          lappend points $position($other_name)
        } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
          lappend points [centre $other_inst]
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      lassign $point px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    if {[info exists fence_box([$inst getName])]} {
      lassign $fence_box([$inst getName]) x0 y0 x1 y1
      set x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
    }
    set position([$inst getName]) [list $x $y]
  }
}
foreach inst $created {
  if {![info exists position([$inst getName])]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}$position([$inst getName])
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- clock leaves
# A new flip-flop joins the nearest leaf of the tree that clocks the base's
# flip-flops of the same gating: the port's tree, or one clock gate's.
array set clock_root {}
proc root_of {net} {
  global clock_root
  set name [$net getName]
  if {[info exists clock_root($name)]} {
    return $clock_root($name)
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[netlist::is_gate $master]} {
        set root [$inst getName]
      } elseif {[netlist::is_buffer $master] || [string match INV* $master]} {
        set root [root_of [[$inst findITerm A] getNet]]
      } else {
        set root "cell:[$inst getName]"
      }
    }
  }
  if {$root eq ""} {
    foreach bterm [$net getBTerms] {
      set root "port:[$bterm getName]"
    }
  }
  set clock_root($name) $root
  return $root
}

set clock_port [lindex $netlist::driver_new([netlist::find new clk_core]) 1]
set sinks {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $created $inst] < 0} {
    lappend sinks $inst
  }
}
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach name $new_registers {
  set inst [$block findInst [database_name $name]]
  set gate [dict get $clock_gates $name]
  set wanted [expr {$gate eq "" ? "port:$clock_port" : $gate}]
  set best NULL
  set best_distance 1e18
  foreach sink $sinks {
    set net [[$sink findITerm CLK] getNet]
    if {[root_of $net] ne $wanted} {
      continue
    }
    set d [distance $inst $sink]
    if {$d < $best_distance} {
      set best $sink
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock leaf under $wanted for $name"
  }
  set leaf [[$best findITerm CLK] getNet]
  set name [$inst getName]
  [$inst findITerm CLK] connect $leaf
  note [format "eco: %-40s clock leaf %-32s beside %s" $name [$leaf getName] [$best getName]]
}

# ---------------------------------------------------------------- scan chains
# A new flip-flop enters the chain of its nearest chained neighbour, just
# ahead of it, and takes that neighbour's scan enable. SDFH has only QN, so
# the chain gains one inversion, which the shift simulation reads from the
# netlist.
set chains {}
set chain_file [open $base_dir/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^([0-9]+) (\S+)$} $line -> chain stage]} {
    dict lappend chains $chain $stage
  }
}
close $chain_file
if {[dict size $chains] != $scan_chains} {
  error "eco: [dict size $chains] chains in $base_dir/scan_chains.txt, $scan_chains expected"
}

foreach name $new_registers {
  set inst [$block findInst [database_name $name]]
  set best ""
  set best_distance 1e18
  dict for {chain stages} $chains {
    foreach stage $stages {
      set stage_inst [$block findInst $stage]
      if {$stage_inst eq "NULL"} {
        error "eco: chain $chain lists $stage, which the database lacks"
      }
      set d [distance $inst $stage_inst]
      if {$d < $best_distance} {
        set best [list $chain $stage $stage_inst]
        set best_distance $d
      }
    }
  }
  lassign $best chain stage stage_inst
  set scan_input [$stage_inst findITerm SI]
  set scan_net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $scan_net
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$stage_inst findITerm SE] getNet]
  set stages [dict get $chains $chain]
  dict set chains $chain [linsert $stages [lsearch -exact $stages $stage] [$inst getName]]
  note [format "eco: %-40s chain %d ahead of %s" $name $chain $stage]
}
set chain_file [open $build_dir/scan_chains.txt w]
dict for {chain stages} $chains {
  foreach stage $stages {
    puts $chain_file "$chain $stage"
  }
}
close $chain_file

# ---------------------------------------------------------------- changed nets
# The router keeps a net's old wires, so every net whose pins changed loses
# them here and is routed afresh.
set nets_after [net_fingerprints]
set rerouted {}
dict for {name terms} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
note "eco: [llength $rerouted] nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/patch_congestion.rpt

# ---------------------------------------------------------------- fill
# Decap cells carry metal, so a new fill would land on finished wires. The
# old fill goes back wherever its sites are still free, and the remaining
# gaps get plain fillers, which hold only the rails.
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
note "eco: $restored of [llength $fillers] fill cells restored"

set gap_fillers [list [$db findMaster FILLER_ASAP7_75t_R] [$db findMaster FILLERxp5_ASAP7_75t_R]]
set gap_fills 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  set sites [$row getSiteCount]
  for {set site 0} {$site < $sites} {incr site} {
    set x [expr {$x0 + $site * $site_width}]
    if {[dict exists $occupied "$x,$y0"]} {
      continue
    }
    foreach filler $gap_fillers {
      set span [expr {[$filler getWidth] / $site_width}]
      set free [expr {$site + $span <= $sites}]
      for {set step 1} {$free && $step < $span} {incr step} {
        if {[dict exists $occupied "[expr {$x + $step * $site_width}],$y0"]} {
          set free 0
        }
      }
      if {$free} {
        break
      }
    }
    set inst [odb::dbInst_create $block $filler [unique_name inst FILLER_STEPB_$gap_fills]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
    incr site [expr {$span - 1}]
    incr gap_fills
  }
}
note "eco: $gap_fills gaps filled with FILLER and FILLERxp5 cells"

global_connect
check_placement -verbose

# ---------------------------------------------------------------- route
# As in the base flow's ECO rounds: the router keeps the wires of unchanged
# nets and routes the changed ones, and its later iterations clear what the
# first leave at its worker tiles' edges.
set eco_end_iteration 24
detailed_route -droute_end_iter $eco_end_iteration -output_drc $build_dir/reports/patch_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $build_dir/reports/patch_antenna.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations $antenna_iterations
  detailed_route -droute_end_iter $eco_end_iteration -output_drc $build_dir/reports/patch_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $build_dir/reports/patch_antenna.txt]
}
note "eco: $antenna_nets nets break an antenna rule"

# ---------------------------------------------------------------- counts
# The final stage counts again, after the ECO round and the swaps
set census_file [open $build_dir/reports/base_census.txt w]
puts $census_file $census_before
close $census_file
write_eco_count $census_before [cell_census] $build_dir/reports/patch_count.txt \
  [format "nets rerouted  %5d" [llength $rerouted]]

# ---------------------------------------------------------------- results
# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/5_patch.odb
write_def     $build_dir/5_patch.def
write_verilog $build_dir/5_patch.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(RCX_RULES)
write_spef $build_dir/5_patch.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/5_patch.spef
}

# ---------------------------------------------------------------- timing
set report [open $build_dir/reports/patch_timing.txt w]
foreach corner [dict keys $timing_corners] {
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    puts $report [format "%-5s %-5s WNS  %8.1f ps  TNS %10.1f ps" $corner [dict get {max setup min hold} $side] $worst $total]
  }
}
close $report
foreach name [concat $changed_registers $new_registers] {
  foreach side {max min} {
    report_checks -path_delay $side -to [get_pins [database_name $name]/D] >> $build_dir/reports/patch_timing.txt
  }
}
close $log
