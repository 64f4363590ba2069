# ----------------------------------------------------------------------
# pdn.tcl   power grid of kanun_seq, M1 rails to M9 bump straps
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/kanun_seq/settings.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M5 straps serve the spine and cross the spine SRAMs. Over the partitions
# M1 to M5 are theirs, and their own grid below takes the place of the core
# grid's M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider V6 and V8 spacing than the LEF, which pdngen follows
# and so places the cuts too close.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ---------------------------------------------------------------- spine SRAMs
# Their supply pins are M4 bars across the full width. The spine's straps
# fall on them by chance of placement: one VSS strap passed 16 nm beside the
# checkpoint store's bars, which left VSS one strap and 19 cuts against 36
# for VDD, and a drop of 3.05% (run top-e8). Each SRAM gets straps of its
# own, placed from its origin.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_64x64} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing -pitch $sram_m5_pitch \
  -offset $sram_m5_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# ---------------------------------------------------------------- partitions
# Offsets count from each partition's origin, so all four get the same
# straps. An M6 pair lies on the mid-height of the partition's M5 supply
# pins, where the static drop analysis draws the partition's current, and
# each M7 strap runs 0.24 um beside an M5 pin of its own net, so that V6
# lands next to V5.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M6 -width $tile_m6_width -spacing $tile_m6_spacing -pitch $tile_m6_pitch \
  -offset $tile_m6_offset
add_pdn_stripe -grid tiles -layer M7 -width $tile_m7_width -spacing $tile_m7_spacing -pitch $tile_m7_pitch \
  -offset $tile_m7_offset
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen

# ---------------------------------------------------------------- pin fields
# The top's wires to a partition's tile pins run west on M6 before they turn
# down to the strip, and each pin takes every third M6 track over its field.
# The M6 straps stop short of the field, together with their vias. The
# partitions' M5 straps there are still fed by the M6 straps above it. The
# partitions' M7 straps leave the field too, to keep the M7 tracks down to
# the strip free.
set clear_x0 [expr {[[$block getCoreArea] xMax] - round($pin_field_width * $dbu)}]
set fields {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $tile_master} {
    continue
  }
  set low 1e18
  set high -1e18
  foreach mterm [$master getMTerms] {
    if {![string match tile_* [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set low  [expr {min($low, [$shape yMin])}]
        set high [expr {max($high, [$shape yMax])}]
      }
    }
  }
  set origin_y [lindex [$inst getOrigin] 1]
  set margin [expr {round($pin_field_margin * $dbu)}]
  lappend fields [list [expr {$origin_y + $low - $margin}] [expr {$origin_y + $high + $margin}]]
}

proc in_field {box} {
  global fields clear_x0
  if {[$box xMax] <= $clear_x0} {
    return 0
  }
  foreach field $fields {
    lassign $field y0 y1
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

proc field_of {box} {
  global fields
  foreach field $fields {
    lassign $field y0 y1
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      return $field
    }
  }
}

set trimmed 0
set opened 0
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![in_field $sbox]} {
        continue
      }
      set east [expr {[$sbox xMin] + [$sbox xMax] > 2 * $clear_x0}]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M6" in $layers || ("M7" in $layers && $east)} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
        continue
      }
      set layer [$sbox getTechLayer]
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType] [$sbox getDirection]] \
        x0 y0 x1 y1 type direction
      if {[$layer getName] eq "M6"} {
        odb::dbSBox_destroy $sbox
        if {$x0 < $clear_x0} {
          odb::dbSBox_create $swire $layer $x0 $y0 $clear_x0 $y1 $type $direction
        }
        incr trimmed
      } elseif {[$layer getName] eq "M7" && $east} {
        # The field starts about a micron above the partition's south edge,
        # so only the part north of it is kept.
        set field_y1 [lindex [field_of $sbox] 1]
        odb::dbSBox_destroy $sbox
        if {$y1 > $field_y1} {
          odb::dbSBox_create $swire $layer $x0 $field_y1 $x1 $y1 $type $direction
        }
        incr opened
      }
    }
  }
}
puts "pin fields: $trimmed M6 straps cut back, $opened M7 straps opened, $removed vias removed"

# ---------------------------------------------------------------- edge pins
# The partitions' M6 straps run to the die's east edge, where pdngen gives
# them supply pins. The bumps are the only feed, so those pins go.
set edge_pins 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M6"} {
          incr edge_pins
        } else {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if {[llength $kept]} {
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
      }
    }
  }
}
puts "edge pins: $edge_pins M6 supply pin shapes removed"

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- bump feed points
# The SoC's bumps sit on a grid of one rail every bump pitch, the two rails
# offset by half a pitch both ways. Each bump feeds the M9 straps of its net
# under its pad, at points spaced along each strap.
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc bump_sites {die_width die_height offset} {
  global bump_pitch
  set columns [expr {int(floor(($die_width - $offset) / $bump_pitch)) + 1}]
  set rows    [expr {int(floor(($die_height - $offset) / $bump_pitch)) + 1}]
  set sites {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend sites [list [expr {$offset + $i * $bump_pitch}] [expr {$offset + $j * $bump_pitch}]]
    }
  }
  return $sites
}

proc feed_points {net_name sites} {
  global block dbu bump_pad feed_step
  set points {}
  set half [expr {$bump_pad / 2.0}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      set x  [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
      set y0 [expr {[$sbox yMin] / double($dbu)}]
      set y1 [expr {[$sbox yMax] / double($dbu)}]
      foreach site $sites {
        lassign $site bump_x bump_y
        if {abs($x - $bump_x) > $half} {
          continue
        }
        for {set y [expr {max($y0, $bump_y - $half)}]} {$y <= min($y1, $bump_y + $half) + 1e-6} {set y [expr {$y + $feed_step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M9 strap of $net_name lies under a bump pad"
  }
  return $points
}

set vdd_sites [bump_sites $die_width $die_height $bump_offset]
set vss_sites [bump_sites $die_width $die_height [expr {$bump_offset + $bump_pitch / 2.0}]]
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power.sources\]"
puts $sources "VDD = \[[join [feed_points VDD $vdd_sites] {, }]\]"
puts $sources "VSS = \[[join [feed_points VSS $vss_sites] {, }]\]"
close $sources
puts "bump sites: [llength $vdd_sites] VDD, [llength $vss_sites] VSS"

write_db $build_dir/3_pdn.odb
