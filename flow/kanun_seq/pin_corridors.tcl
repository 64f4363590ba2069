# ----------------------------------------------------------------------
# pin_corridors.tcl   M7 capacity over the partitions' tile pin corners
# ----------------------------------------------------------------------

# Every port net of a partition climbs from the strip below it onto M7 at
# the partition's south edge, close to the tile pins at the east edge.
# Left alone, the global router gives them the tracks nearest the pins: in
# run top-e10 the east 7 um of each south edge were full on M7 while the
# tracks further west stood half empty, and the detailed router left four
# shorts in that corner of u_tile2. A lower M7 capacity there sends part
# of the nets west.
#
# The corridor ends above the partition's topmost tile pin. Ended 1 um above
# it, the gcells at its north edge, where the capacity steps back to full,
# stayed over on M7: the router ran all 50 extra iterations and left one or
# two overflows there (runs top-j1 and top-k1), and in top-k1 four more on
# M5 outside the pin fields, which stops the stage. Ended 4 um above it,
# both routes converged after 10 extra iterations with no overflow, in a
# sixth of the time.
set corridor_width      7.0      ;# um, from the die's east edge
set corridor_adjustment 0.5
set corridor_overhang   4.0      ;# um above the topmost tile pin

set corridor_block [ord::get_db_block]
set corridor_dbu   [$corridor_block getDbUnitsPerMicron]
set corridor_x1    [expr {[[$corridor_block getDieArea] xMax] / double($corridor_dbu)}]
set corridors      0
set pin_corridor_regions {}
foreach inst [$corridor_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set field_y0 1e18
  set field_y1 -1e18
  foreach iterm [$inst getITerms] {
    if {![string match tile_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set field_y0 [expr {min($field_y0, [$box yMin] / double($corridor_dbu))}]
    set field_y1 [expr {max($field_y1, [$box yMax] / double($corridor_dbu))}]
  }
  if {$field_y1 < 0} {
    continue
  }
  set inst_y0 [expr {[[$inst getBBox] yMin] / double($corridor_dbu)}]
  set region [list [expr {$corridor_x1 - $corridor_width}] [expr {$inst_y0 - 2.0}] \
    $corridor_x1 [expr {$field_y1 + $corridor_overhang}]]
  set_global_routing_region_adjustment $region -layer M7 -adjustment $corridor_adjustment
  lappend pin_corridor_regions $region
  puts [format "pin corridor of %s: M7 at %.0f%% in %.2f %.2f %.2f %.2f um" [$inst getName] \
    [expr {100.0 * (1.0 - $corridor_adjustment)}] {*}$region]
  incr corridors
}
if {$corridors != 4} {
  error "pin corridors: found $corridors partitions with tile pins, expected 4"
}
