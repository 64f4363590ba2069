# ----------------------------------------------------------------------
# handoff_views.tcl   abstract and timing model of a routed level
# ----------------------------------------------------------------------

# One corner a session: with several loaded, every model would get the slow
# corner's clock-to-output times, which hides hold in the level above.
set level  $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES} $corner]]
source $::env(FLOW_DIR)/scripts/load.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef $flow_dir/$level/func.sdc] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# Timing models of hardened blocks inside the level, such as the partition
# in the top, for this corner
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/6_final.odb
source $platform(SET_RC_TCL)
read_spef $build_dir/6_final.spef

# ---------------------------------------------------------------- constraints
# write_timing_model counts the driving cell of a port into its arcs, the
# clock port's into every arc and a data port's into its setup and hold. The
# copy of the SDC read here has no set_driving_cell, since the level above
# sees its own drivers.
set sdc_file [open $flow_dir/$level/func.sdc]
set sdc [read $sdc_file]
close $sdc_file
set count [regsub -all -line {^set_driving_cell .*\n} $sdc {} sdc]
if {$count != 1} {
  error "expected one set_driving_cell in the $level SDC, found $count"
}
set view_sdc [open $views_dir/views_$corner.sdc w]
puts -nonewline $view_sdc $sdc
close $view_sdc
set ::clock_tree_built 1
read_sdc $views_dir/views_$corner.sdc

# ---------------------------------------------------------------- views
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
