# ----------------------------------------------------------------------
# final.tcl   final database, DEF, parasitics and reports of kanun_seq
# ----------------------------------------------------------------------

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/kanun_seq/settings.tcl

# ---------------------------------------------------------------- design
read_db $build_dir/5_clean.odb
read_liberty -corner slow $tile_views/${tile_master}_ss.lib
read_liberty -corner fast $tile_views/${tile_master}_ff.lib
source $platform(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $flow_dir/kanun_seq/func.sdc

# ---------------------------------------------------------------- database
# Written ahead of extraction, which drops the router's patches. The final
# database, DEF and netlist follow from it once the swaps below are applied.
global_connect
check_placement -verbose
write_db $build_dir/6_routed.odb

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
# The partitions are timed by their models, so the SPEF covers the top's
# own nets only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(RCX_RULES)
write_spef $build_dir/6_final.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $build_dir/6_final.spef
}

# ---------------------------------------------------------------- reports
set stage final
source $flow_dir/scripts/report_stage.tcl
# Markers of the last detailed route, the ECO rounds' where they rerouted
foreach drc_file [list $build_dir/reports/5_clean_drc.rpt $build_dir/reports/5_eco2_drc.rpt $build_dir/reports/5_eco_drc.rpt $build_dir/reports/5_eco1_drc.rpt $build_dir/reports/route_drc.rpt] {
  if {[file exists $drc_file]} {
    break
  }
}
if {![file exists $drc_file]} {
  error "final: $drc_file is missing"
}
set drc_markers [llength [lsearch -all [split [exec cat $drc_file] "\n"] "violation type:*"]]
set antenna_nets [check_antennas]
set report [open $build_dir/reports/final.txt a]
puts $report [format "router markers   %6d" $drc_markers]
puts $report [format "antenna nets     %6d" $antenna_nets]
close $report

# ---------------------------------------------------------------- threshold swaps
# The port registers are those that the core clock's data ports time
# against, the partitions' pins aside. An output port takes every path
# that ends on it, since one path names only its worst register. Module names alone would also take
# in registers of the same modules that touch no port.
set data_inputs  [get_ports -filter "direction == input" {dma_* desc_* tile* si_*}]
set data_outputs [get_ports -filter "direction == output" {dma_* desc_* tile* si_*}]
proc add_port_register {inst} {
  global port_registers tile_master
  if {$inst eq "NULL" || [get_full_name $inst] eq "" || [get_property $inst ref_name] eq $tile_master} {
    return
  }
  dict set port_registers [get_full_name $inst] 1
}

set port_registers {}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  # A path's pins run from its end back to the launching clock pin
  foreach pin [[$path_end path] pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      add_port_register [$pin instance]
      break
    }
  }
}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  add_port_register [[$path_end pin] instance]
}

set escaped {}
foreach name [dict keys $port_registers] {
  lappend escaped [regsub -all {[][$.\\()*+?^{}|]} $name {\\&}]
}
puts "final: [dict size $port_registers] port registers"
set port_register_pattern "^([join $escaped |])\$"
set port_skew_target      50.0       ;# ps behind the mean at SS, against 62.5
source $flow_dir/scripts/vt_swap.tcl
set stage final_swapped
source $flow_dir/scripts/report_stage.tcl
