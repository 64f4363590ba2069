# ----------------------------------------------------------------------
# final.tcl   final database, DEF, parasitics and reports of kanun_seq
# ----------------------------------------------------------------------

set timing_corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
source $::env(FLOW_DIR)/scripts/load.tcl
source $flow_dir/kanun_seq/settings.tcl

# ---------------------------------------------------------------- design
read_db $build_dir/5_skew.odb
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
foreach drc_file [list $build_dir/reports/5_skew_drc.rpt $build_dir/reports/5_skew_routed_drc.rpt $build_dir/reports/5_clean_drc.rpt $build_dir/reports/5_eco2_drc.rpt $build_dir/reports/5_eco_drc.rpt $build_dir/reports/5_eco1_drc.rpt $build_dir/reports/route_drc.rpt] {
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
source $flow_dir/kanun_seq/port_registers.tcl
set port_skew_target      50.0       ;# ps behind the mean at SS, against 62.5
source $flow_dir/scripts/vt_swap.tcl
set stage final_swapped
source $flow_dir/scripts/report_stage.tcl

# ---------------------------------------------------------------- port registers
# After the swaps, at both corners, as sign-off's clocks check takes them
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set report [open $build_dir/reports/final.txt a]
foreach corner {slow fast} {
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners $corner]}]
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set worst 0.0
  set worst_pin ""
  dict for {pin corners} $latencies {
    set offset [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
    if {[regexp $port_register_pattern [get_full_name [$pin instance]]] && abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "port skew %-5s %6.1f ps  %s" $corner $worst $worst_pin]
  puts [format "final: port registers at %s within %.1f ps of the mean (%s)" $corner [expr {abs($worst)}] $worst_pin]
}
close $report
