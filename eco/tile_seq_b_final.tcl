# ----------------------------------------------------------------------
# tile_seq_b_final.tcl   final stage of the stepping B partition
# ----------------------------------------------------------------------

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/tile_seq/settings.tcl
source [file dirname [info script]]/census.tcl
read_db $build_dir/5_slew_b.odb
source $platform(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $flow_dir/tile_seq/func.sdc

# ---------------------------------------------------------------- database
# Written ahead of extraction, which drops the router's patches
global_connect
check_placement -verbose
write_db $build_dir/6_routed.odb

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(RCX_RULES)
write_spef $build_dir/6_final.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/6_final.spef
}

# ---------------------------------------------------------------- reports
set stage final
source $flow_dir/scripts/report_stage.tcl
foreach drc_file [list $build_dir/reports/5_slew_b_drc.rpt $build_dir/reports/5_clean_b_drc.rpt $build_dir/reports/5_eco_b2_drc.rpt $build_dir/reports/5_eco_b_drc.rpt $build_dir/reports/patch_drc.rpt] {
  if {[file exists $drc_file]} {
    break
  }
}
set drc_markers [llength [lsearch -all [split [exec cat $drc_file] "\n"] "violation type:*"]]
set antenna_nets [check_antennas]
set report [open $build_dir/reports/final.txt a]
puts $report [format "router markers   %6d" $drc_markers]
puts $report [format "antenna nets     %6d" $antenna_nets]
foreach corner [dict keys $timing_corners] {
  with_output_to_variable slew_text [list report_check_types -max_slew -violators -corner $corner]
  puts $report [format "%-5s slew pins   %6d over the limit" $corner [regexp -all {\(VIOLATED\)} $slew_text]]
}
close $report

# ---------------------------------------------------------------- threshold swaps
# Setup and slew only. The clock tree is frozen, so the base's swaps of late
# port-register leaves are not repeated (no port_register_pattern).
source $flow_dir/scripts/vt_swap.tcl
set stage final_swapped
source $flow_dir/scripts/report_stage.tcl

# ---------------------------------------------------------------- counts
# Against the base database: the patch, the ECO round's buffers and the
# swaps together, as the sign-off's frozen check counts them
set census_file [open $build_dir/reports/base_census.txt]
set census_before [read $census_file]
close $census_file
write_eco_count $census_before [cell_census] $build_dir/reports/eco_count.txt \
  [format "threshold swaps %4d (among the resized cells)" [llength $chosen]]
