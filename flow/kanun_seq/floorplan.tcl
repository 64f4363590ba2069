# ----------------------------------------------------------------------
# floorplan.tcl   partitions, spine macros, pins and fences of kanun_seq
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/kanun_seq/settings.tcl

read_lef     $tile_views/$tile_master.lef
read_liberty $tile_views/${tile_master}_ss.lib

read_verilog $build_dir/1_synth.v
link_design kanun_seq
read_sdc $flow_dir/kanun_seq/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/floorplan.txt w]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ---------------------------------------------------------------- scan flip-flops
source $flow_dir/scripts/scan_swap.tcl

# ---------------------------------------------------------------- cell census
set cell_area  0.0
set macro_area 0.0
set cells      0
array set vt_cells {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
  incr vt_cells($vt)
}
puts $report [format "spine cells    %6d  %8.1f um2" $cells $cell_area]
foreach vt {R L SL} {
  puts $report [format "  %-4s         %6d  %5.1f %%" ${vt}VT $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / $cells}]]
}

# ---------------------------------------------------------------- instances
proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

set tiles [instances_of $tile_master]
set desc_store [instances_of fakeram_256x64]
set checkpoint [instances_of fakeregfile_64x64]
if {[llength $tiles] != 4 || [llength $desc_store] != 2 || [llength $checkpoint] != 1} {
  error "expected 4 partitions, 2 descriptor SRAMs and 1 checkpoint SRAM"
}
foreach inst $tiles {
  regexp {(\d+)$} [$inst getName] -> index
  set tile($index) $inst
}

# ---------------------------------------------------------------- partition outline
set master [$tile(0) getMaster]
set tile_width  [um [$master getWidth]]
set tile_height [um [$master getHeight]]

# Pin spans along the partition's west and east edges
set west_low  $tile_height
set west_high 0.0
set east_low  $tile_height
set east_high 0.0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lassign [box_um $shape] x0 y0 x1 y1
      if {$x0 < 1.0} {
        set west_low  [expr {min($west_low, $y0)}]
        set west_high [expr {max($west_high, $y1)}]
      } elseif {$x1 > $tile_width - 1.0} {
        set east_low  [expr {min($east_low, $y0)}]
        set east_high [expr {max($east_high, $y1)}]
      }
    }
  }
}
puts $report [format "partition      %6.2f x %6.2f um" $tile_width $tile_height]
puts $report [format "  west pins    %6.2f to %6.2f um" $west_low $west_high]
puts $report [format "  east pins    %6.2f to %6.2f um" $east_low $east_high]

# ---------------------------------------------------------------- die
set tile_pitch [snap_up [expr {$tile_height + $strip_min}] $tile_grid]
set strip      [expr {$tile_pitch - $tile_height}]
set bottom     [snap_up $strip_min $tile_grid]
if {$strip > $strip_max} {
  error "strip of $strip um between partitions is over $strip_max um"
}
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $platform(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set die_width  [expr {$spine_width + $tile_width}]
set die_height [snap_up [expr {$bottom + 3 * $tile_pitch + $tile_height}] $row_height]

# The core stops a row short of the die's north and south edges, where the
# outer rails would otherwise be cut in half. It also stops short of the east
# edge, so that the grid's M6 straps end before the partitions' tile pins,
# which lie in their own east margin.
set core_x1 [expr {$die_width - $east_core_margin}]
initialize_floorplan -site $platform(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $core_x1 [expr {$die_height - $row_height}]]
source $platform(MAKE_TRACKS)

puts $report [format "die            %6.2f x %6.2f um  %8.1f um2" \
  $die_width $die_height [expr {$die_width * $die_height}]]
puts $report [format "spine          %6.2f um wide" $spine_width]
puts $report [format "strip          %6.3f um between partitions, %6.3f um below u_tile3" $strip $bottom]

# ---------------------------------------------------------------- partitions
# Every copy keeps R0, so all four present the same pins to the top. The
# origins are already on the track grids. u_tile0 reaches past the core to
# the die's north edge, which place_macro refuses, so odb places them.
foreach index {0 1 2 3} {
  set tile_y($index) [expr {$bottom + (3 - $index) * $tile_pitch}]
  $tile($index) setOrient R0
  $tile($index) setOrigin [expr {round($spine_width * $dbu)}] [expr {round($tile_y($index) * $dbu)}]
  $tile($index) setPlacementStatus FIRM
}

# ---------------------------------------------------------------- spine SRAMs
# The spine's SRAMs stand against the partitions' west edges beside their
# macro rows, where the partitions have no pins. Each such zone reaches from
# one partition's west pins across the strip to the next partition's, and
# takes about 70 um, too little for both descriptor SRAMs. The lower one and
# the checkpoint store go beside u_tile2 and the upper one beside u_tile1, so
# that mid-height lies between the two halves. All pins face west, with the
# clock and address pins turned towards mid-height.
proc zone {index} {
  global tile_y west_low west_high store_gap
  list [expr {$tile_y($index) + $west_high + $store_gap}] \
       [expr {$tile_y([expr {$index - 1}]) + $west_low - $store_gap}]
}

proc height_um {inst} {
  um [[$inst getMaster] getHeight]
}

set desc_lower [lindex $desc_store 0]
set desc_upper [lindex $desc_store 1]
set store_x    [expr {$spine_width - [um [[$desc_lower getMaster] getWidth]]}]
set checkpoint_x [expr {$spine_width - [um [[$checkpoint getMaster] getWidth]]}]

# The lower SRAM's top stays below the strip between u_tile2 and u_tile1.
# Reaching into it, the SRAM left a 1.6 um gap at the strip's west mouth,
# which overflowed at global route.
lassign [zone 2] zone_y0 zone_y1
set lower_top [expr {min($zone_y1, $tile_y(2) + $tile_height - $macro_halo)}]
set lower_y [expr {$lower_top - [height_um $desc_lower]}]
set checkpoint_y [expr {$lower_y - $macro_halo - [height_um $checkpoint]}]
if {$checkpoint_y < $zone_y0} {
  error "the lower descriptor SRAM and the checkpoint store do not fit beside u_tile2"
}
place_macro -macro_name [$desc_lower getName] -location [list $store_x $lower_y] -orientation R0
place_macro -macro_name [$checkpoint getName] -location [list $checkpoint_x $checkpoint_y] -orientation R0

lassign [zone 1] zone_y0 zone_y1
if {$zone_y0 + [height_um $desc_upper] > $zone_y1} {
  error "the upper descriptor SRAM does not fit beside u_tile1"
}
place_macro -macro_name [$desc_upper getName] -location [list $store_x $zone_y0] -orientation MX

set mid_height [expr {$die_height / 2}]

foreach inst [concat $tiles $desc_store $checkpoint] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  puts $report [format "%-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}

# ---------------------------------------------------------------- tile ports
# Each tile's ports lie on the east edge across the strip below its
# partition, clear of both partitions' edges, in the order of the partition
# pins they connect to. Both free horizontal layers carry ports, each port
# two tracks from the next on its layer.
proc track_slots {layer_name low high} {
  global block
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[$block findTrackGrid $layer] getGridY]
  set offset [um [lindex $grid 0]]
  set pitch [expr {[um [lindex $grid 1]] - $offset}]
  set width [um [$layer getWidth]]
  set y [expr {$offset + ceil(($low - $offset) / $pitch) * $pitch}]
  set slots {}
  for {} {$y <= $high} {set y [expr {$y + 2 * $pitch}]} {
    lappend slots [list $y $layer_name $width]
  }
  return $slots
}

foreach index {0 1 2 3} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![string match tile${index}_* [$bterm getName]]} {
      continue
    }
    set y ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] eq $tile($index)} {
        lassign [$iterm getAvgXY] found x y
        set y [um $y]
      }
    }
    if {$y eq ""} {
      error "[$bterm getName] does not reach [$tile($index) getName]"
    }
    lappend ports [list $y [$bterm getName]]
  }
  set ports [lsort -real -index 0 $ports]

  set low  [expr {$index == 3 ? 2 * $row_height : $tile_y([expr {$index + 1}]) + $tile_height + $port_clearance}]
  set high [expr {$tile_y($index) - $port_clearance}]
  set slots {}
  foreach layer $east_layers {
    set slots [concat $slots [track_slots $layer $low $high]]
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < [llength $ports]} {
    error "tile $index has [llength $ports] ports but [llength $slots] slots between $low and $high um"
  }

  set i 0
  foreach port $ports {
    lassign [lindex $slots [expr {$i * [llength $slots] / [llength $ports]}]] y layer width
    place_pin -pin_name [lindex $port 1] -layer $layer -force_to_die_boundary \
      -location [list $die_width $y] -pin_size [list [expr {4 * $width}] $width]
    incr i
  }
  puts $report [format "tile%d ports    %3d in %3d slots on %s, %7.2f to %7.2f um" \
    $index [llength $ports] [llength $slots] [join $east_layers /] $low $high]
}

# ---------------------------------------------------------------- west and north ports
# Names ending in * are patterns, the others are exact port names
proc pin_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {$pattern eq $name || ([string index $pattern end] eq "*" && [string match $pattern $name])} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -region left:[expr {$mid_height - $port_span / 2}]-[expr {$mid_height + $port_span / 2}] \
  -pin_names [pin_names {dma_* desc_*}]
# The top's chains start at mid-height. Chain 16 ends at the south end and
# chain 17, whose last stages are the ring flops, at the north end.
set_io_pin_constraint -region left:[expr {$mid_height - 6}]-[expr {$mid_height + 6}] \
  -pin_names [pin_names {clk_core rst_core_n scan_en scan_in[16] scan_in[17]}]
set_io_pin_constraint -region left:[expr {$row_height}]-[expr {$row_height + 10}] \
  -pin_names [pin_names {scan_out[16]}]
set_io_pin_constraint -region left:[expr {$die_height - 20}]-[expr {$die_height - 2}] \
  -pin_names [pin_names {clk_ring rst_ring_n scan_out[17]}]
foreach index {0 1 2 3} {
  set chains {}
  foreach k {0 1 2 3} {
    set chain [expr {4 * $index + $k}]
    lappend chains scan_in\[$chain\] scan_out\[$chain\]
  }
  set_io_pin_constraint -pin_names [pin_names $chains] \
    -region left:[expr {$tile_y($index) + $west_low}]-[expr {$tile_y($index) + $west_high}]
}
set_io_pin_constraint -region top:1-[expr {$spine_width - 1}] -pin_names [pin_names {si_* ring_*}]

place_pins -hor_layers $west_layer -ver_layers $north_layer -corner_avoidance 0 \
  -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------- port buffers
# Each port gets its own buffer, so that the tile ports are driven from the
# strip and no partition pin drives a port directly. buffer_ports leaves out
# the scan enable, which case analysis holds in this mode.
buffer_ports -inputs -outputs
set enable_net [[$block findBTerm $scan_enable] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$enable_net getName] \
  -buffer_name scan_enable_buffer -net_name scan_enable_buffered

# The new buffers sit on their ports, outside the rows, until placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# ---------------------------------------------------------------- fences
proc fence {name type x0 y0 x1 y1 insts} {
  global block dbu report
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set count 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} {
      puts $report "  [$inst getName] stays in [[$inst getGroup] getName], not in $name"
      continue
    }
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
  }
  puts $report [format "%-24s %-9s %5d cells %7.1f um2 in %6.2f x %6.2f um at %7.2f %7.2f  %4.1f %%" \
    $name $type $count $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
    [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

proc cells_under {path} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $path/ $name] == 0 && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no cells under $path"
  }
  return $found
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Dispatcher copies, west of the spine SRAMs on either side of mid-height.
# The comparator is left free and settles in the gap.
set fence_x0 $macro_halo
set fence_x1 [expr {$store_x - $store_channel}]
set fence_w  [expr {$fence_x1 - $fence_x0}]
set copy_a [cells_under u_disp_a]
set copy_b [cells_under u_disp_b]
set copy_height [expr {max([area_of $copy_a], [area_of $copy_b]) / $fence_density / $fence_w}]
set copy_height [snap_up $copy_height $row_height]
fence disp_a EXCLUSIVE $fence_x0 [expr {$mid_height - $copy_gap / 2 - $copy_height}] \
  $fence_x1 [expr {$mid_height - $copy_gap / 2}] $copy_a
fence disp_b EXCLUSIVE $fence_x0 [expr {$mid_height + $copy_gap / 2}] \
  $fence_x1 [expr {$mid_height + $copy_gap / 2 + $copy_height}] $copy_b

# Retiming registers of each partition: the flops on its signal pins, with an
# inverter or buffer between where synthesis left one. Nets with more than
# three pins, such as the clock and the scan enable, are passed over.
proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc retiming_cells {tile} {
  set cells {}
  foreach pin [$tile getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 3} {
      continue
    }
    foreach far [$net getITerms] {
      set inst [$far getInst]
      if {$inst eq $tile} {
        continue
      }
      if {[is_flop $inst]} {
        lappend cells $inst
        continue
      }
      if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next_net [$other getNet]
        if {$other eq $far || $next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach next [$next_net getITerms] {
          if {[$next getInst] ne $inst && [is_flop [$next getInst]]} {
            lappend cells $inst [$next getInst]
          }
        }
      }
    }
  }
  lsort -unique $cells
}

foreach index {0 1 2 3} {
  fence retime_$index EXCLUSIVE \
    [expr {$spine_width - $retime_width}] [expr {$tile_y($index) + $west_low - 1}] \
    $spine_width [expr {$tile_y($index) + $west_high + 1}] [retiming_cells $tile($index)]
}

# Fault collector and ring node, across the spine at the north end under
# their ports, beside u_tile0's macro row. Their port buffers join them.
set north_cells {}
foreach unit $north_units {
  set north_cells [concat $north_cells [cells_under $unit]]
}
foreach port [pin_names {si_* ring_*}] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend north_cells [$iterm getInst]
  }
}

# The whole ring clock domain lies there, its reset synchronizer too
foreach iterm [[[$block findBTerm $ring_clock_port] getNet] getITerms] {
  set inst [$iterm getInst]
  lappend north_cells $inst
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      lappend north_cells [$gated getInst]
    }
  }
}
set north_cells [lsort -unique $north_cells]
set north_height [snap_up [expr {[area_of $north_cells] / $north_density / ($spine_width - 2 * $macro_halo)}] $row_height]
set north_y0 [expr {$die_height - $north_height}]
if {$north_y0 < $tile_y(0) + $west_high + 1} {
  error "the north units do not fit above u_tile0's west pins"
}
fence north EXCLUSIVE $macro_halo $north_y0 [expr {$spine_width - $macro_halo}] $die_height $north_cells

# Tile port buffers, in the east part of the strip below each partition
foreach index {0 1 2 3} {
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {[string match tile${index}_* [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        lappend buffers [$iterm getInst]
      }
    }
  }
  fence ports_$index EXCLUSIVE [expr {$core_x1 - $port_buffer_span}] \
    [expr {$tile_y($index) - $strip + $macro_halo}] $core_x1 [expr {$tile_y($index) - $macro_halo}] $buffers
}

# ---------------------------------------------------------------- tie cells
# Synthesis drives each constant from one tie cell. One tie reached 71 loads
# from the spine to the ring reset synchronizer at the north edge, with
# 722 ps of slew (run top-r6). Each load gets its own tie, in its fence.
# The ties of macro pins are put beside the macro, off the rows, so all wait
# for placement.
foreach {cell port} [concat $platform(TIEHI_CELL_AND_PORT) $platform(TIELO_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

set tie_cells [list [lindex $platform(TIEHI_CELL_AND_PORT) 0] [lindex $platform(TIELO_CELL_AND_PORT) 0]]
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_cells} {
    continue
  }
  incr ties
  $inst setPlacementStatus NONE
  if {[$inst getGroup] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set group [[$load getInst] getGroup]
      if {$load ne $iterm && $group ne "NULL"} {
        $group addInst $inst
        break
      }
    }
  }
}
puts $report [format "tie cells          %6d" $ties]

# ---------------------------------------------------------------- rows and taps
tapcell -distance 25 \
  -tapcell_master $platform(TAP_CELL_NAME) -endcap_master $platform(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

close $report
write_db $build_dir/2_floorplan.odb
