# ----------------------------------------------------------------------
# views.tcl   abstract and timing model of the routed partition
# ----------------------------------------------------------------------

# One corner a session: with several loaded, every model would get the slow
# corner's clock-to-output times, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES} $corner]]
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/tile_seq/settings.tcl
read_db $build_dir/6_final.odb
source $platform(SET_RC_TCL)
read_spef $build_dir/6_final.spef
set views_dir $build_dir/views
file mkdir $views_dir

# ---------------------------------------------------------------- constraints
# write_timing_model counts an input's driving cell into its arcs, the clock
# port's into every arc, so the views are written without set_driving_cell.
# At the top the partition's pins are driven by the top's own cells.
set sdc_file [open $flow_dir/tile_seq/func.sdc]
set sdc [read $sdc_file]
close $sdc_file
set count [regsub -all -line {^set_driving_cell .*$} $sdc {} sdc]
if {$count != 1} {
  error "expected one set_driving_cell in the partition's SDC, found $count"
}
set view_sdc [open $views_dir/views_$corner.sdc w]
puts -nonewline $view_sdc $sdc
close $view_sdc
set ::clock_tree_built 1
read_sdc $views_dir/views_$corner.sdc

# ---------------------------------------------------------------- views
write_timing_model -library_name tile_seq_$corner -cell_name tile_seq $views_dir/tile_seq_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/tile_seq.lef
}

# ---------------------------------------------------------------- tile pin field
# The bloated obstruction covers all of M5, the tile pins too, and the top
# could not drop onto them. It is kept over the field of tile pins in the
# east margin too, with a slot open over each pin alone. The partition's own
# M5 joins each pin with a stub beyond the pin's end, and a top wire run
# along a pin column between two pins shorted three tile nets (run top-e8).
# A slot is as wide as the pin and its spacing on either side, so that a
# via dropped onto the pin keeps its spacing to the obstruction.
if {$corner eq "ss"} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set layer   [[$block getTech] findLayer $tile_pin_layer]
  set margin  [$layer getSpacing]
  set slots   {}
  set field_x0 1e18
  set field_y1 0
  foreach bterm [$block getBTerms] {
    if {![string match tile_* [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend slots [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
        set field_x0 [expr {min($field_x0, [$box xMin])}]
        set field_y1 [expr {max($field_y1, [$box yMax])}]
      }
    }
  }
  set spacing  [expr {2 * [$layer getPitch]}]
  set field_x0 [expr {$field_x0 - $spacing}]
  set field_y1 [expr {$field_y1 + $spacing}]
  set width    [[$block getDieArea] dx]

  set lef_file [open $views_dir/tile_seq.lef]
  set lef [read $lef_file]
  close $lef_file
  set pattern [format {(\n    LAYER %s ;\n)     RECT  (\S+) (\S+) (\S+) (\S+) ;\n} $tile_pin_layer]
  if {![regexp $pattern $lef -> layer_line x0 y0 x1 y1]} {
    error "no $tile_pin_layer obstruction in the abstract"
  }
  set rects [format "     RECT  %s %s %.3f %s ;\n     RECT  %.3f %.3f %s %s ;\n" \
    $x0 $y0 [expr {$field_x0 / double($dbu)}] $y1 \
    [expr {$field_x0 / double($dbu)}] [expr {$field_y1 / double($dbu)}] $x1 $y1]

  # Field less the slots, strip by strip between the slots' x edges
  set field_y0 [expr {round($y0 * $dbu)}]
  set edges [list $field_x0 $width]
  foreach slot $slots {
    lappend edges [lindex $slot 0] [lindex $slot 2]
  }
  set edges [lsort -integer -unique $edges]
  set field_rects 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set open {}
    foreach slot $slots {
      lassign $slot slot_x0 slot_y0 slot_x1 slot_y1
      if {$slot_x0 <= $left && $slot_x1 >= $right} {
        lappend open [list $slot_y0 $slot_y1]
      }
    }
    set bottom $field_y0
    foreach span [concat [lsort -integer -index 0 $open] [list [list $field_y1 $field_y1]]] {
      lassign $span span_y0 span_y1
      if {$span_y0 > $bottom} {
        append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {$left / double($dbu)}] \
          [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$span_y0 / double($dbu)}]]
        incr field_rects
      }
      set bottom [expr {max($bottom, $span_y1)}]
    }
  }
  regsub $pattern $lef "\\1$rects" lef
  puts "views: $field_rects obstructions in the tile pin field, [llength $slots] pin slots"

  # The bloated obstruction ends short of the east edge, and the top routed
  # M4 into that gap, against the partition's own wires to its tile pins.
  # On the layers the partition owns it is carried out to the east edge.
  set width [format %.3f [expr {[[$block getDieArea] dx] / double($dbu)}]]
  if {$width == $x1} {
    error "the obstruction already reaches the east edge"
  }
  set extended 0
  foreach layer {M1 M2 M3 M4 M5} {
    set pattern [format {(\n    LAYER %s ;\n(?:     RECT  [^\n]*\n)*?     RECT  \S+ \S+ )%s( \S+ ;\n)} \
      $layer [string map {. \\.} $x1]]
    while {[regsub $pattern $lef "\\1$width\\2" lef]} {
      incr extended
    }
  }
  if {$extended < 5} {
    error "only $extended obstructions carried out to the east edge"
  }
  set lef_file [open $views_dir/tile_seq.lef w]
  puts -nonewline $lef_file $lef
  close $lef_file
}
