# ----------------------------------------------------------------------
# cts.tcl   clock tree, setup and hold repair of tile_seq
# ----------------------------------------------------------------------

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/tile_seq/settings.tcl
read_db $build_dir/4_place.odb
read_sdc $flow_dir/tile_seq/func.sdc
source $platform(SET_RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# ---------------------------------------------------------------- macro clocks off
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of the registers. Their clock pins leave the net here and
# join the register tree's leaves once it is built.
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
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock net"

# ---------------------------------------------------------------- tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance

# ---------------------------------------------------------------- macro clocks on
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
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
# each macro gets a clock buffer of its own, driven from the net above the
# leaf nearest its clock pins. Joined straight to a leaf, a macro made that
# leaf's registers late and slow. The buffer stands a little away from the
# macro's halo, where the row's rails have a strap close by.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}

set macro_clock_master [[ord::get_db] findMaster $clock_root_buffer]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/cts_macro_clocks.txt w]
set index 0
dict for {macro_name entries} $macro_pins {
  lassign [lindex $entries 0] iterm root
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
  set parent [[[driver_of $best] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }

  set macro_box [[$iterm getInst] getBBox]
  set step [expr {round(($macro_halo + $macro_clock_offset) * $dbu)}]
  if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
    set buffer_x [expr {[$macro_box xMax] + $step}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $step - [$macro_clock_master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-32s %d pins  %-18s from %-32s %7.1f um" $macro_name [llength $entries] \
    clkbuf_macro_$index [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
close $report

# ---------------------------------------------------------------- clock port buffer
# The port's own driver is a BUFx2, which gave a 150 ps edge at the tree's
# first buffers across the long wire from the west edge. A strong buffer at
# the port takes that wire over.
set clock_port [$block findBTerm clk_core]
set core_x0 [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
insert_buffer -buffer_cell $clock_root_buffer -net [[$clock_port getNet] getName] \
  -location [list [expr {max($port_x, $core_x0 + 1.0)}] $port_y] -buffer_name clkbuf_port -net_name clknet_port

# ---------------------------------------------------------------- legalization
source $flow_dir/scripts/row_crossings.tcl
repair_clock_nets -max_wire_length $clock_max_wire
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- port budgets
# The port delays count from the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $flow_dir/tile_seq/func.sdc
estimate_parasitics -placement
set stage cts_before_repair
source $flow_dir/scripts/report_stage.tcl

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin $setup_margin

# The platform bars the HB delay cells with every other x0.67 cell. Freed for
# hold repair alone, one of them stands for two or three plain buffers.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin

# Functional mode holds scan_en by case analysis, which hides its hold paths
# into the scan enables. A second round sees it free, as shift mode does.
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports $scan_enable]
set_dont_use $hold_delay_cells

source $flow_dir/scripts/row_crossings.tcl
source $flow_dir/scripts/fence_buffers.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set stage cts
source $flow_dir/scripts/report_stage.tcl
write_db $build_dir/5_cts.odb
