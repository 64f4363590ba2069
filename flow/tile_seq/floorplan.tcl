# ----------------------------------------------------------------------
# floorplan.tcl   outline, macro row, fences and pins of tile_seq
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/tile_seq/settings.tcl

read_verilog $build_dir/1_synth.v
link_design tile_seq
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/floorplan.txt w]

# ---------------------------------------------------------------- scan flip-flops
source $flow_dir/scripts/scan_swap.tcl

# ---------------------------------------------------------------- cell census
proc area_um2 {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set cell_area  0.0
set macro_area 0.0
set cells      0
array set vt_cells {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  incr cells
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt
  incr vt_cells($vt)
}
puts $report [format "cells          %6d  %8.1f um2" $cells $cell_area]
foreach vt {R L SL} {
  puts $report [format "  %-4s         %6d  %5.1f %%" ${vt}VT $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / $cells}]]
}
puts $report [format "macros                 %8.1f um2" $macro_area]

# ---------------------------------------------------------------- macros
proc find_macro {master_name pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return $found
}

set tag_a      [find_macro fakeram7_256x32    $bank_a_pattern]
set tag_b      [find_macro fakeram7_256x32    $bank_b_pattern]
set data_a     [find_macro fakeram_256x128    $bank_a_pattern]
set data_b     [find_macro fakeram_256x128    $bank_b_pattern]
set cmd_buffer [find_macro fakeregfile_128x64 *]

proc width_um {inst} {
  global dbu
  expr {[[$inst getMaster] getWidth] / double($dbu)}
}
proc height_um {inst} {
  global dbu
  expr {[[$inst getMaster] getHeight] / double($dbu)}
}

# ---------------------------------------------------------------- outline
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $platform(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# The macro row sets the least width: two tags, two data macros, the two bank
# channels and a strip east of the command buffer.
set row_width [expr {2 * [width_um $tag_a] + 2 * [width_um $data_a] + $bank_channel_a + $bank_channel_b + $bank_channel}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {max(sqrt($core_area / $aspect), $row_width)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $die_margin_x}]
set die_y1  [expr {$core_y1 + $die_margin_y}]

initialize_floorplan -site $platform(PLACE_SITE) \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts $report [format "core           %6.2f x %6.2f um  %8.1f um2  aspect %.2f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}] \
  [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]]
puts $report [format "die            %6.2f x %6.2f um" $die_x1 $die_y1]
puts $report [format "utilization    %6.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# ---------------------------------------------------------------- macro row
# Every pin of these macros is on the west edge on M4, with the clock, address
# and enables at the north end. Flipping north to south puts those at the
# channel mouth. R180 also moves the pins to the east edge.
#
# Tag B and the command buffer share the column east of bank channel B. The
# command buffer stands flush north, pins east, facing the strip that copy A
# fills. Tag B stands right below it with its pins west in the channel, and
# leaves the foot of the column open, which widens the mouth of channel B.

# place_macro rounds the origin up to put the pins on M4 tracks. Asking for
# one track pitch lower keeps the top edge inside the core.
set m4_pitch [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]
proc place_sram {inst x orient {top ""}} {
  global core_y1 m4_pitch
  if {$top eq ""} {
    set top $core_y1
  }
  set y [expr {$top - [height_um $inst] - $m4_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Channel B is the wider one: below tag A the pins of data A open onto the
# logic band, while data B's face channel B for all but the open foot of the
# column, and tag B's pins share it.
set x $core_x0
place_sram $tag_a $x R180
set x [expr {$x + [width_um $tag_a] + $bank_channel_a}]
place_sram $data_a $x MX
set x [expr {$x + [width_um $data_a]}]
place_sram $data_b $x R180
set x [expr {$x + [width_um $data_b] + $bank_channel_b}]
place_sram $cmd_buffer $x R180
place_sram $tag_b $x MX [expr {[[$cmd_buffer getBBox] yMin] / double($dbu)}]

foreach inst [list $tag_a $data_a $data_b $tag_b $cmd_buffer] {
  set box [$inst getBBox]
  puts $report [format "%-30s %-5s %7.3f %7.3f %7.3f %7.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ---------------------------------------------------------------- rows and taps
tapcell -distance 25 \
  -tapcell_master $platform(TAP_CELL_NAME) -endcap_master $platform(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
lassign [box_um $tag_a]      tag_a_x0  tag_a_y0  tag_a_x1  tag_a_y1
lassign [box_um $data_a]     data_a_x0 data_a_y0 data_a_x1 data_a_y1
lassign [box_um $data_b]     data_b_x0 data_b_y0 data_b_x1 data_b_y1
lassign [box_um $tag_b]      tag_b_x0  tag_b_y0  tag_b_x1  tag_b_y1
lassign [box_um $cmd_buffer] cmd_x0    cmd_y0    cmd_x1    cmd_y1
set band_top [expr {min($data_a_y0, $data_b_y0) - $macro_halo}]

# ---------------------------------------------------------------- channels
# Without these the placer fills the channels between macros, and global
# routing overflows at their mouths. Buffers may still be legalized there.
create_blockage -soft -region [list $tag_a_x1 $tag_a_y0 $data_a_x0 $core_y1]
create_blockage -soft -region [list $data_b_x1 $tag_b_y0 $tag_b_x0 $core_y1]

# ---------------------------------------------------------------- fences
proc hierarchy_insts {prefix} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc hierarchy_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [area_um2 [$inst getMaster]]}]
  }
  return $area
}

proc create_fence {name insts x0 y0 x1 y1} {
  global block dbu report
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts $report [format "fence %-8s %5d cells  %7.2f %7.2f %7.2f %7.2f" $name [llength $insts] $x0 $y0 $x1 $y1]
}

# Copy A fills the strip east of the command buffer, whose read port it
# drives, and reaches down into the logic band. Copy B sits below it across
# the gap. The east output registers keep a strip along the east edge beside
# the tile pins.
set copy_a [hierarchy_insts $copy_a_instance]
set copy_b [hierarchy_insts $copy_b_instance]
set copy_a_area [expr {[hierarchy_area $copy_a] / $fence_density}]
set copy_b_area [expr {[hierarchy_area $copy_b] / $fence_density}]

set copy_a_x0 [expr {$cmd_x1 + $macro_halo}]
set copy_a_y0 [expr {min($core_y1 - $copy_a_area / ($core_x1 - $copy_a_x0), $band_top)}]
set copy_b_x1 [expr {$core_x1 - $east_strip}]
set copy_b_y1 [expr {$copy_a_y0 - $copy_gap}]
set copy_b_x0 [expr {$copy_b_x1 - $copy_b_area / ($copy_b_y1 - $core_y0)}]
create_fence copy_a $copy_a $copy_a_x0 $copy_a_y0 $core_x1   $core_y1
create_fence copy_b $copy_b $copy_b_x0 $core_y0   $copy_b_x1 $copy_b_y1

# The comparator fills the gap, so that the select, compare and gated valid
# path crosses it once from each side.
set comparator [hierarchy_insts $comparator_instance]
create_fence comparator $comparator [expr {min($copy_a_x0, $copy_b_x0)}] $copy_b_y1 $core_x1 $copy_a_y0

# ---------------------------------------------------------------- read check
# The read check sits below the data macros, between the two channel mouths
# where the read data comes down. Its fence is sized for the settings'
# density, which leaves room for the later revision that changes this unit.
set read_check [hierarchy_insts $read_check_instance]
set check_x0 [expr {$tag_a_x1 + $macro_halo}]
set check_x1 [expr {$copy_b_x0 - $copy_gap}]
set check_y1 $band_top
set check_y0 [expr {$check_y1 - [hierarchy_area $read_check] / $check_density / ($check_x1 - $check_x0)}]
create_fence read_check $read_check $check_x0 $check_y0 $check_x1 $check_y1

# ---------------------------------------------------------------- west pins
# West pins share the logic band's west edge, each interface a stretch in
# proportion to its pin count.
proc ports_matching {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set west_interfaces {{clk_core rst_n scan_*} {sts_*} {ctl_*} {cmdld_*} {dma_*}}
set west_pins 0
foreach patterns $west_interfaces {
  incr west_pins [llength [ports_matching $patterns]]
}
set y $die_margin_y
foreach patterns $west_interfaces {
  set names [ports_matching $patterns]
  set span  [expr {($west_pin_span - $die_margin_y) * [llength $names] / double($west_pins)}]
  set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $y [expr {$y + $span}]]
  set y [expr {$y + $span}]
}
set_io_pin_constraint -pin_names [ports_matching {tile_*}] -region [format "right:%.3f-%.3f" $die_margin_y $east_pin_span]
place_pins -hor_layers $west_pin_layer -ver_layers M5

# ---------------------------------------------------------------- tile pins
# The top routes M6 and M7 over the partition and nothing lies east of it, so
# the tile pins are M5 shapes in the die margin east of the core, where the
# top drops onto them from M6. The pins are redrawn here, since place_pins
# puts pins on an east edge only on a horizontal layer.
#
# Each pin is centred on an M6 track, one pin to every three tracks. At two
# pins in three, the top's global route overflowed on M6 over the pin field,
# where each wire runs west to find an M7 track down to the strip.
# Neighbours in the list go to different M5 columns, every other track, which
# keeps the ends of one column apart.
proc bus_order {names} {
  lsort -command {apply {{a b} {
    regexp {^([^[]*)(?:\[([0-9]+)\])?$} $a -> a_name a_bit
    regexp {^([^[]*)(?:\[([0-9]+)\])?$} $b -> b_name b_bit
    if {$a_name ne $b_name} {
      return [string compare $a_name $b_name]
    }
    expr {($a_bit eq "" ? 0 : $a_bit) - ($b_bit eq "" ? 0 : $b_bit)}
  }}} $names
}

set tile_pins {}
foreach pattern {tile_credit_* tile_cmd_valid tile_cmd_data* tile_rd_valid tile_rd_data*} {
  lappend tile_pins {*}[bus_order [ports_matching $pattern]]
}
if {[llength $tile_pins] != [llength [ports_matching tile_*]]} {
  error "tile pin order covers [llength $tile_pins] of [llength [ports_matching tile_*]] tile pins"
}

set layer     [[$block getTech] findLayer $tile_pin_layer]
set m5_tracks [$block findTrackGrid $layer]
set m6_tracks [$block findTrackGrid [[$block getTech] findLayer M6]]
set m5_x      [$m5_tracks getGridX]
set m6_y      [$m6_tracks getGridY]
set m5_pitch  [expr {[lindex $m5_x 1] - [lindex $m5_x 0]}]
set m6_pitch  [expr {[lindex $m6_y 1] - [lindex $m6_y 0]}]
set half_width  [expr {[$layer getWidth] / 2}]
set half_length [expr {round($tile_pin_length * $dbu / 2)}]

set east_x [expr {round(($die_x1 - $tile_pin_inset) * $dbu)}]
set east_x [expr {[lindex $m5_x 0] + (($east_x - [lindex $m5_x 0]) / $m5_pitch) * $m5_pitch}]
set first_y [expr {round($die_margin_y * $dbu)}]
set first_y [expr {[lindex $m6_y 0] + (($first_y - [lindex $m6_y 0] + $m6_pitch - 1) / $m6_pitch) * $m6_pitch}]

set index 0
foreach name $tile_pins {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set x [expr {$east_x - 2 * $m5_pitch * ($tile_pin_columns - 1 - $index % $tile_pin_columns)}]
  set y [expr {$first_y + $m6_pitch * $tile_pin_track_step * $index}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half_width}] [expr {$y - $half_length}] \
                                 [expr {$x + $half_width}] [expr {$y + $half_length}]
  $bpin setPlacementStatus FIRM
  incr index
}
puts $report [format "tile pins      %6d  on %s, x %.3f to %.3f, y %.3f to %.3f um" $index $tile_pin_layer \
  [expr {($east_x - 2 * $m5_pitch * ($tile_pin_columns - 1)) / double($dbu)}] [expr {$east_x / double($dbu)}] \
  [expr {$first_y / double($dbu)}] [expr {$y / double($dbu)}]]

# ---------------------------------------------------------------- database
close $report
write_db $build_dir/2_floorplan.odb
