# ----------------------------------------------------------------------
# cts.tcl   clock tree, setup and hold repair of kanun_seq
# ----------------------------------------------------------------------

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/kanun_seq/settings.tcl

# ---------------------------------------------------------------- settings
# The platform estimates clock wires at 51 ohm/um; the tree runs on M5 at 19.
set clock_wire_layer      M5
set clock_root_buffer     BUFx16f_ASAP7_75t_R
set clock_buffers         {BUFx12f_ASAP7_75t_R}
set macro_clock_pins      {clk rclk wclk}
set setup_margin          0.0      ;# ps
set hold_margin           10.0     ;# ps
set hold_delay_cells      {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set tile_views_by_corner  {slow ss fast ff}

# ---------------------------------------------------------------- design
read_db $build_dir/4_place.odb
dict for {corner view} $tile_views_by_corner {
  read_liberty -corner $corner $tile_views/${tile_master}_$view.lib
}
read_sdc $flow_dir/kanun_seq/func.sdc
source $platform(SET_RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# ---------------------------------------------------------------- spine SRAM clocks off
# The tree builder puts every block on its macro tree, which would clock the
# spine SRAMs with the partitions, far ahead of their registers. Their clock
# pins leave the net here and join the register tree's leaves once it is
# built. The partitions have none of these pins and stay on the net.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the clock net"

# ---------------------------------------------------------------- tree
# The partitions' clock pins carry their internal latency as a clock tree
# path in Liberty. The builder reads it, gives the partitions a macro tree of
# their own and delays the register tree to match.
set cluster_diameter      30       ;# um
set buffer_distance       60       ;# um
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance

# ---------------------------------------------------------------- leaf buffers to their sinks
# The builder stands a leaf buffer at a branch point of the tree, which on
# the tall spine can lie far from the leaf's registers (one at 153 um drove
# registers at 300 um). Such a buffer moves to the middle of its sinks, so
# that the long wire carries one input pin and not the whole leaf.
set leaf_move_distance    20.0     ;# um
set dbu [$block getDbUnitsPerMicron]
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set middle_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set middle_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $middle_x) + abs($y - $middle_y)) / double($dbu)}]
  if {$distance > $leaf_move_distance} {
    puts [format "cts: %-36s moved %6.1f um to its sinks" [$inst getName] $distance]
    $inst setLocation $middle_x $middle_y
    incr leaf_moves
  }
}
puts "cts: $leaf_moves leaf buffers moved to their sinks"

# ---------------------------------------------------------------- spine SRAM clocks on
# A leaf is a net of the register tree with register sinks. Nets that reach a
# partition belong to the macro tree and are passed over.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    set partition 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$master isBlock]} {
        set partition 1
      } else {
        incr sinks
      }
    }
    if {$sinks && !$partition} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each SRAM clock pin loads 25 fF, as much as a whole leaf of registers, so
# it gets a buffer of its own, driven from the net above the nearest leaf.
# Joined straight to a leaf, it made that leaf's registers late and slow in
# the partition.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set macro_clock_master [[ord::get_db] findMaster $clock_buffers]
set report [open $build_dir/reports/cts_macro_clocks.txt w]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e18
  foreach net [leaf_nets $root] {
    set location [driver_location $net]
    if {![llength $location]} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no register leaf found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set parent [[[driver_of $best] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Just outside the macro's halo on the pin's side
  set macro_box [[$iterm getInst] getBBox]
  set step [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
    set buffer_x [expr {[$macro_box xMax] + $step}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $step - [$macro_clock_master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-40s %-18s from %-32s %7.1f um" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    clkbuf_macro_$index [$parent getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
close $report

# ---------------------------------------------------------------- clock port buffers
# The ports' own drivers are BUFx2 cells, too weak for the wire to the tree's
# first buffers. A strong buffer beside each clock port takes that wire over.
set core_x0 [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
foreach port_name [list $core_clock_port $ring_clock_port] {
  set clock_port [$block findBTerm $port_name]
  set port_box [[lindex [$clock_port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell $clock_root_buffer -net [[$clock_port getNet] getName] \
    -location [list [expr {max($port_x, $core_x0 + 1.0)}] $port_y] \
    -buffer_name clkbuf_port_$port_name -net_name clknet_port_$port_name
}

# ---------------------------------------------------------------- legalization
repair_clock_nets -max_wire_length 50
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement

# ---------------------------------------------------------------- port budgets
# The port delays count from the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $flow_dir/kanun_seq/func.sdc
estimate_parasitics -placement

# ---------------------------------------------------------------- clock pin slew
# Sign-off holds every register clock pin to 60 ps at TT. The builder leaves
# clock gates driving their registers straight, and an ICGx1 on a wide
# register group reached 117 ps. Each driver of a pin over the bound here,
# at SS, is upsized up to the largest size. The tree's own buffers are held
# to the same bound: one BUFx12f drove 16 leaf buffers at 154 ps, which put
# its leaves 200 ps late (run top-r7). A strongest driver is not split, since
# a copy stands at its far sinks and gives its input a long branch (a 176 um
# trunk wire and 198 ps of skew in run top-h1).
set clock_pin_slew_bound  75.0     ;# ps at SS, about 50 ps at TT
set gate_sizes            {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set buffer_sizes          {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set dbu [$block getDbUnitsPerMicron]

proc exact_pin {name} {
  return [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc iterm_of {pin} {
  return [sta::sta_to_db_pin $pin]
}

for {set pass 0} {$pass < 4} {incr pass} {
  set slow_drivers {}
  set worst_slew {}
  set clock_pins [sta::all_registers -clock_pins]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      lappend clock_pins [exact_pin [$inst getName]/CLK]
    } elseif {[string match BUF* $master_name] && [[$inst findITerm Y] getNet] ne "NULL"
              && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
      lappend clock_pins [exact_pin [$inst getName]/A]
    }
  }
  foreach pin $clock_pins {
    if {[[[[iterm_of $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set slew [pin_slew $pin]
    if {$slew <= $clock_pin_slew_bound} {
      continue
    }
    set driver [clock_driver [iterm_of $pin]]
    if {$driver ne "NULL"} {
      dict set slow_drivers [$driver getName] $driver
      if {![dict exists $worst_slew [$driver getName]] || [dict get $worst_slew [$driver getName]] < $slew} {
        dict set worst_slew [$driver getName] $slew
      }
    }
  }
  puts "cts: pass $pass, [dict size $slow_drivers] clock drivers with a pin over $clock_pin_slew_bound ps"
  if {![dict size $slow_drivers]} {
    break
  }
  dict for {name driver} $slow_drivers {
    set master_name [[$driver getMaster] getName]
    puts [format "cts:   %-40s %-22s %6.1f ps" $name $master_name [dict get $worst_slew $name]]
    # The wire repair's buffers on the trunk come in other flavours
    set flavour [lindex [regexp -inline {_ASAP7_75t_(R|L|SL)$} $master_name] 0]
    foreach sizes [list $gate_sizes $buffer_sizes] {
      set index [lsearch $sizes [regsub {_ASAP7_75t_(L|SL)$} $master_name _ASAP7_75t_R]]
      if {$index >= 0} {
        break
      }
    }
    if {$index < 0} {
      puts "cts: $name ($master_name) is not a clock buffer or gate, left"
      continue
    }
    if {$index < [llength $sizes] - 1} {
      set larger [regsub {_ASAP7_75t_R$} [lindex $sizes [expr {$index + 1}]] $flavour]
      $driver swapMaster [[ord::get_db] findMaster $larger]
      continue
    }
    puts "cts: $name ($master_name) is at the largest size, left"
  }
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- legalization after the slew repair
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement -max_displacement {1000 300}
read_sdc $flow_dir/kanun_seq/func.sdc
estimate_parasitics -placement

# ---------------------------------------------------------------- gated branches
# The builder balances a clock gate's branch against plain leaves only
# coarsely, and often delays the gate further with delay buffers. The 137
# registers behind the DMA steering's gate, all on port paths, came 100 ps
# after the mean. A gate whose registers lie more than the bound after the
# mean takes its clock from one tree level up, and a tree buffer left with
# no load is removed.
set gate_late_bound       30.0     ;# ps at SS

proc gate_nets {gate} {
  set nets {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets [$net getId]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals {}
  set net_arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if {$arrival eq "" || $iterm eq "NULL" || [get_name [get_property $pin clocks]] ne "core_clk"} {
      continue
    }
    lappend arrivals $arrival
    dict lappend net_arrivals [[$iterm getNet] getId] $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set raised 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set behind {}
    foreach id [gate_nets $gate] {
      if {[dict exists $net_arrivals $id]} {
        lappend behind {*}[dict get $net_arrivals $id]
      }
    }
    if {![llength $behind]} {
      continue
    }
    set late [expr {[tcl::mathop::+ {*}$behind] / [llength $behind] - $mean}]
    set driver [clock_driver [$gate findITerm CLK]]
    if {$late <= $gate_late_bound || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    puts [format "cts: %-30s %3d registers %6.1f ps late, clock from %s" [$gate getName] [llength $behind] $late [$parent getName]]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr raised
  }
  puts "cts: pass $pass, $raised clock gates take their clock from one level up"
  if {!$raised} {
    break
  }
  estimate_parasitics -placement
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "cts: $removed tree buffers without a load removed"
estimate_parasitics -placement

# ---------------------------------------------------------------- partition balance
# The spine's registers against each partition's registers, taken as the
# arrival at its clock pin plus the clock tree path of its timing model.
proc model_tree_path {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "cts: $lib_file does not give its times in ps"
  }
  if {![regexp "pin\\(\"$pin\"\\) .(.*?)\n    \[^ \]" $text -> body]} {
    error "cts: $lib_file has no pin $pin"
  }
  set paths {}
  foreach side {min max} {
    set value {values\("([-0-9.]+)"\);}
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*$value\\s*.\\s*cell_fall\\(scalar\\) .\\s*$value"
    if {![regexp $pattern $body -> rise fall]} {
      error "cts: $lib_file gives $pin no ${side}_clock_tree_path"
    }
    dict set paths $side [expr {($rise + $fall) / 2.0}]
  }
  return $paths
}

proc report_partition_balance {file} {
  global tile_views tile_master tile_views_by_corner core_clock_port block
  set spine [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set report [open $file w]
  puts $report [format "%-5s %-10s %9s %9s %9s %9s %9s %9s" corner partition \
    "spine min" "mean" "max" "pin" "+ model" "offset"]
  dict for {corner view} $tile_views_by_corner {
    set arrivals {}
    dict for {pin corners} $spine {
      lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set model [model_tree_path $tile_views/${tile_master}_$view.lib $core_clock_port]
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [$inst getName]
      }
    }
    foreach name [lsort $tiles] {
      set pin [get_pins $name/$core_clock_port]
      set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $at core_clk $corner]} {
        error "cts: no clock arrival at $name/$core_clock_port at $corner"
      }
      set pin_arrival [sta::time_sta_ui [dict get $at core_clk $corner]]
      set inside [expr {$pin_arrival + [dict get $model max]}]
      puts $report [format "%-5s %-10s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $name \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
        $pin_arrival $inside [expr {$inside - $mean}]]
    }
    puts $report [format "%-5s model clock tree path  min %6.1f  max %6.1f ps" $corner \
      [dict get $model min] [dict get $model max]]
  }
  close $report
  puts [exec cat $file]
}

report_partition_balance $build_dir/reports/cts_balance_before_repair.txt
set stage cts_before_repair
source $flow_dir/scripts/report_stage.tcl

# ---------------------------------------------------------------- setup repair
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------------------- hold repair
# The platform bars the HB delay cells with every other x0.67 cell. Freed for
# hold repair alone, one of them stands for two or three plain buffers.
# Functional mode holds scan_en by case analysis, which hides its hold paths
# into the scan enables, so a second round runs with scan_en free. Allowed to
# break setup, that round put delay cells on the dma_valid input's long path
# (-70 ps), so it keeps setup here, except on the paths from scan_en: shift
# mode times those at its own period, as in the ECO rounds. Held to the
# functional period there, the round could add no delay to the scan enables
# of the late dispatcher branches (-150 ps left) and resized 397 cells
# instead, which took setup from +4.0 to -59.1 ps at SS (run top-j1).
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports $scan_enable]
set_false_path -setup -from [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -setup -from [get_ports $scan_enable]
set_case_analysis 0 [get_ports $scan_enable]
set_dont_use $hold_delay_cells

# ---------------------------------------------------------------- legalization
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_partition_balance $build_dir/reports/cts_balance.txt
set stage cts
source $flow_dir/scripts/report_stage.tcl
write_db $build_dir/5_cts.odb
