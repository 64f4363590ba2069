# ----------------------------------------------------------------------
# skew.tcl   port registers of kanun_seq toward the mean clock arrival
# ----------------------------------------------------------------------

# Sign-off holds every register on a port path within 62.5 ps (5% of the
# period) of the mean clock arrival at each corner. On the routed top of
# build i1 three branches broke it:
# - the safety island's fault code registers behind one clock gate of the
#   fault collector, whose gate hangs on a leaf close to the root: 107.8 ps
#   before the mean at SS;
# - the descriptor loader's ready register on a leaf next to the root of
#   the register tree: 85.9 ps before it;
# - the last register of scan chain 16, at the end of the buffered trunk
#   that runs south along the west edge to the retiming registers of
#   partition 3: 92.2 ps after it at SS, 65.4 at FF.
# The tree stage balances on estimated wires, and no threshold swap makes a
# branch slower, since the tree's cells already use the slowest flavour.
#
# Run without SKEW_APPLY, this session reads the extraction of the rerouted
# database and writes a plan to reports/skew_plan.txt:
# - an early branch is the highest point of the tree below which every
#   register is an early port register; it gets a chain of delay buffers
#   at that point, as many as bring its port registers closest to the mean
#   at SS without pushing any late. Delaying the whole early leaf of the
#   fault collector (155 registers) instead broke setup into its clock gates
#   by 68 ps and hold on its scan connections by 37 ps in a trial;
# - a late branch is the highest buffer below which every register is late;
#   its input moves from its driver's output to that driver's input, which
#   takes one buffer out of its way, as long as that leaves it late.
# Run with SKEW_APPLY, the next session applies the plan to 5_clean.odb,
# repairs the hold misses that the later clocks bring (a scan connection
# into a delayed register from one that is not), places the new cells with
# every other cell held, routes the changed nets and writes 5_skew.odb. The final stage then times the result on its own
# extraction and reports the port registers' spread.

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/kanun_seq/settings.tcl
read_db $build_dir/5_clean.odb
read_liberty -corner slow $tile_views/${tile_master}_ss.lib
read_liberty -corner fast $tile_views/${tile_master}_ff.lib
source $platform(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $flow_dir/kanun_seq/func.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan_file $build_dir/reports/skew_plan.txt

set skew_bound      45.0   ;# ps from the mean at SS that a port register may keep
set skew_group      30.0   ;# ps from the mean that every register of a moved branch must have
set skew_late_limit 20.0   ;# ps after the mean that a delayed branch may reach at SS or FF
set delay_cell      BUFx16f_ASAP7_75t_R   ;# the tree's own delay buffer, about 25 ps at SS
set delay_max       6

# ---------------------------------------------------------------- tree walk
proc clock_input_name {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return CLK
  }
  if {[string match BUF* $master]} {
    return A
  }
  return ""
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# The timer's name of a pin; the database escapes brackets in names
proc iterm_name {iterm} {
  return [string map {\\\[ \[ \\\] \]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc find_iterm {pin_name} {
  return [sta::sta_to_db_pin [get_pins $pin_name]]
}

# Register clock pins at and below an input pin of the tree
proc clock_cone {iterm} {
  global arrival
  set name [iterm_name $iterm]
  if {[dict exists $arrival $name]} {
    return [list $name]
  }
  set inst [$iterm getInst]
  if {[clock_input_name $inst] ne [[$iterm getMTerm] getName]} {
    return {}
  }
  set cone {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        set cone [concat $cone [clock_cone $load]]
      }
    }
  }
  return $cone
}

# ---------------------------------------------------------------- arrivals
# The latency of each register's active edge, midway between early and late,
# as sign-off's constraint helper takes it, in ps from the mean.
proc measure_arrivals {} {
  global arrival mean
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set arrival {}
  foreach corner {slow fast} {
    set sum 0.0
    dict for {pin corners} $latencies {
      set sum [expr {$sum + [dict get $corners $corner]}]
    }
    set mean($corner) [expr {$sum / [dict size $latencies]}]
  }
  dict for {pin corners} $latencies {
    dict set arrival [get_full_name $pin] [list \
      [sta::time_sta_ui [expr {[dict get $corners slow] - $mean(slow)}]] \
      [sta::time_sta_ui [expr {[dict get $corners fast] - $mean(fast)}]]]
  }
}

proc cone_range {cone corner} {
  global arrival
  set index [expr {$corner eq "slow" ? 0 : 1}]
  set values [lmap pin $cone {lindex [dict get $arrival $pin] $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc port_pins {cone} {
  global port_registers
  lsearch -all -inline -regexp $cone "^(?:[join [lmap name [dict keys $port_registers] {regsub -all {[][$.\\()*+?^{}|]} $name {\\&}}] |])/CLK\$"
}

proc worst_port_register {} {
  global arrival port_registers
  set worst 0.0
  set worst_pin ""
  dict for {pin values} $arrival {
    set register [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![dict exists $port_registers $register]} {
      continue
    }
    foreach value $values {
      if {abs($value) > abs($worst)} {
        set worst $value
        set worst_pin $pin
      }
    }
  }
  return [list $worst $worst_pin]
}

# ---------------------------------------------------------------- plan
if {![info exists ::env(SKEW_APPLY)]} {
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $build_dir/5_clean.spef
  }
  source $flow_dir/kanun_seq/port_registers.tcl
  measure_arrivals
  puts [format "skew: before, worst port register %.1f ps from the mean (%s); setup %.1f ps SS, hold %.1f ps FF" \
    {*}[worst_port_register] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

  set plan {}
  set delay_index 0
  # Early branches, one at a time, earliest first
  set done {}
  while {1} {
    set early ""
    set earliest 0.0
    dict for {pin values} $arrival {
      set register [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $port_registers $register] && [lindex $values 0] < -$skew_bound \
          && [lindex $values 0] < $earliest && $pin ni $done} {
        set early $pin
        set earliest [lindex $values 0]
      }
    }
    if {$early eq ""} {
      break
    }
    set load [find_iterm $early]
    while {1} {
      set driver [driver_of $load]
      if {$driver eq "NULL" || [clock_input_name [$driver getInst]] eq ""} {
        break
      }
      set input [[$driver getInst] findITerm [clock_input_name [$driver getInst]]]
      set cone [clock_cone $input]
      if {[lindex [cone_range $cone slow] 1] >= -$skew_group || [llength [port_pins $cone]] < [llength $cone]} {
        break
      }
      set load $input
    }
    set cone [clock_cone $load]
    set ports [port_pins $cone]
    set done [concat $done $ports]
    lassign [cone_range $ports slow] low high
    puts [format "skew: early branch at %s, %d registers, %d on ports, %.1f to %.1f ps at SS" \
      [iterm_name $load] [llength $cone] [llength $ports] $low $high]

    # Delay buffers, one at a time at the load, while the port registers'
    # middle comes nearer the mean and no register of the branch goes late
    lassign [[$load getInst] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set load_pin [get_pins [iterm_name $load]]
    set count 0
    set centre [expr {($low + $high) / 2.0}]
    while {$count < $delay_max} {
      insert_buffer -buffer_cell $delay_cell -load_pins $load_pin -location $location \
        -buffer_name skew_delay_${delay_index}_$count -net_name skew_delay_net_${delay_index}_$count
      measure_arrivals
      lassign [cone_range $ports slow] new_low new_high
      set late [expr {max([lindex [cone_range $cone slow] 1], [lindex [cone_range $cone fast] 1])}]
      set new_centre [expr {($new_low + $new_high) / 2.0}]
      if {abs($new_centre) >= abs($centre) || $late > $skew_late_limit} {
        # Taken back: the buffer next to the load goes, and the load
        # returns to the buffer's input net
        set buffer [[driver_of $load] getInst]
        set input_net  [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        $load disconnect
        $load connect $input_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        measure_arrivals
        break
      }
      set centre $new_centre
      incr count
    }
    lassign [cone_range $ports slow] low high
    lassign [cone_range $ports fast] fast_low fast_high
    puts [format "skew: %d delay buffers, port registers %.1f to %.1f ps at SS, %.1f to %.1f at FF" \
      $count $low $high $fast_low $fast_high]
    if {$count > 0} {
      lappend plan [list delay [iterm_name $load] $count $delay_cell {*}$location]
    }
    incr delay_index
  }

  # Late branches, one at a time, latest first
  set done {}
  for {set move 0} {$move < 6} {incr move} {
    set late ""
    set latest 0.0
    dict for {pin values} $arrival {
      set register [string range $pin 0 [expr {[string last / $pin] - 1}]]
      if {[dict exists $port_registers $register] && [lindex $values 0] > $skew_bound \
          && [lindex $values 0] > $latest && $pin ni $done} {
        set late $pin
        set latest [lindex $values 0]
      }
    }
    if {$late eq ""} {
      break
    }
    set load [find_iterm $late]
    while {1} {
      set driver [driver_of $load]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set cone [clock_cone $input]
      if {[lindex [cone_range $cone slow] 0] <= $skew_group} {
        break
      }
      set load $input
    }
    set driver [driver_of $load]
    set cone [clock_cone $load]
    set ports [port_pins $cone]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "skew: late branch at [iterm_name $load] has no buffer to skip"
      set done [concat $done $ports]
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    lassign [cone_range $cone slow] low high
    puts [format "skew: late branch at %s, %d registers, %d on ports, %.1f to %.1f ps at SS; skips %s" \
      [iterm_name $load] [llength $cone] [llength $ports] $low $high [[$driver getInst] getName]]
    $load disconnect
    $load connect $upper
    measure_arrivals
    lassign [cone_range $ports slow] low high
    lassign [cone_range $ports fast] fast_low fast_high
    puts [format "skew: now %.1f to %.1f ps at SS, %.1f to %.1f at FF (new wires not yet timed)" \
      $low $high $fast_low $fast_high]
    lappend plan [list skip [iterm_name $load] [$upper getName]]
  }

  measure_arrivals
  puts [format "skew: after, worst port register %.1f ps from the mean (%s); setup %.1f ps SS, hold %.1f ps FF, new wires not yet timed" \
    {*}[worst_port_register] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  set out [open $plan_file w]
  puts $out "# skew plan of kanun_seq, written by flow/kanun_seq/skew.tcl"
  foreach line $plan {
    puts $out $line
  }
  close $out
  puts "skew: [llength $plan] edits written to $plan_file"
  exit
}

# ---------------------------------------------------------------- apply
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/5_clean.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The routing session follows the top's ECO rounds (flow/scripts/eco.tcl):
# a fresh global route for the routed nets' usage, the edits, legalization
# with every older cell held, new wires for the changed nets only, the old
# fill put back where its sites are free, and the router's retry on a pin
# without access point.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.50 M3 0.15 M4 0.30 M5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -allow_congestion -congestion_report_file $build_dir/reports/5_skew_congestion_start.rpt
global_route -start_incremental -allow_congestion

set edits [llength [lsearch -all -inline -regexp [split [exec cat $plan_file] "\n"] {^(delay|skip) }]]
if {$edits == 0} {
  puts "skew: no edit planned, 5_clean.odb stands"
  file copy -force $build_dir/5_clean.odb $build_dir/5_skew_routed.odb
  file copy -force $build_dir/reports/5_clean_drc.rpt $build_dir/reports/5_skew_routed_drc.rpt
  exit
}

set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
set changed_nets {}
set plan [open $plan_file]
set delay_index 0
foreach line [split [read $plan] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    delay {
      lassign $line kind pin_name count cell x y
      set load_pin [get_pins $pin_name]
      set load [sta::sta_to_db_pin $load_pin]
      dict set changed_nets [[$load getNet] getName] 1
      # insert_buffer appends a number to the names that it is given
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins $load_pin -location [list $x $y] \
          -buffer_name skew_delay_${delay_index}_$i -net_name skew_delay_net_${delay_index}_$i
        dict set changed_nets [[$load getNet] getName] 1
      }
      incr delay_index
    }
    skip {
      lassign $line kind pin_name net_name
      set load [find_iterm $pin_name]
      dict set changed_nets [[$load getNet] getName] 1
      $load disconnect
      $load connect [$block findNet $net_name]
      dict set changed_nets $net_name 1
    }
    default {
      error "skew: cannot apply '$line'"
    }
  }
}
close $plan

# Hold, as in the ECO rounds: once with scan_en held by case analysis, once
# with it free and its setup paths ignored. Nets that the edits changed are
# timed without wire.
set stage 5_skew_edited
source $flow_dir/scripts/report_stage.tcl
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10.0
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin 10.0
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "skew: [dict size $changed_nets] nets changed"

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# The fault collector's registers lie in the north fence, which the delay
# buffers join as the ECO rounds' buffers do, or the placer finds them no site.
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {net_name flag} $changed_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "skew: changed net $net_name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_skew_congestion.rpt

# ---------------------------------------------------------------- fill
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
set gap_filler [$db findMaster FILLERxp5_ASAP7_75t_R]
set gap_fills 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  for {set site 0} {$site < [$row getSiteCount]} {incr site} {
    set x [expr {$x0 + $site * $site_width}]
    if {[dict exists $occupied "$x,$y0"]} {
      continue
    }
    set inst [odb::dbInst_create $block $gap_filler FILLER_5_skew_$gap_fills]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
    incr gap_fills
  }
}
puts "skew: $restored of [llength $fillers] fill cells restored, $gap_fills sites filled with [$gap_filler getName]"
global_connect
check_placement -verbose

# ---------------------------------------------------------------- route
# Loaded afresh, the routed top shows the router a few hundred spacing
# markers between the rails and the pins of clock nets with the root's
# non-default rule in the west spine, which it did not resolve in 24
# iterations of either ECO round of build i1, while the reroute stage's
# new session cleared them. A trial of this stage had 460 markers half way
# through its first iteration. The route here stops after three
# iterations, and the reroute stage routes the marked nets again.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter 3 -output_drc $build_dir/reports/5_skew_routed_drc.rpt -verbose 1} message]} {
    break
  }
  set log [exec cat $::env(SKEW_LOG)]
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} [lindex [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $log] end] -> pin_name]} {
    error $message
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  puts "skew: no access point on $pin_name, net [$net getName] routed again"
  global_route -start_incremental -allow_congestion
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
}
if {$attempt == 3} {
  error "skew: detailed route stopped three times on pins without access points"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/5_skew_routed_drc.rpt]]]
puts "skew: $violations router markers"
write_db $build_dir/5_skew_routed.odb
