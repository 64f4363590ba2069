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
# The port budgets take as reference the register nearest the mean clock
# arrival, which the constraints pick when they are read. Read before the
# parasitics, as up to build i1, they took one that lies 94 ps before the
# mean once extracted, and the stage saw hold misses of 50 ps at FF on the
# input ports that sign-off's timing does not have.
read_sdc $flow_dir/kanun_seq/func.sdc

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

# ---------------------------------------------------------------- port-register trims
# Two trims by threshold swap, which keep every wire:
# - a port register still more than the target after the mean at SS gets
#   the first buffer on its clock path, from the register up, that has a
#   faster flavour swapped, in two passes;
# - a hold miss at FF on a register behind the skew stage's delay buffers
#   gets those buffers swapped faster one at a time, from the register up,
#   since routing made the chains longer than the stage planned them.
# A trim that makes fast hold worse than the floor is taken back.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc fast_hold {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]
}

set trims {}
for {set pass 0} {$pass < 2} {incr pass} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set touched {}
  dict for {pin corners} $latencies {
    set behind [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
    if {$behind <= $port_skew_target || ![regexp $port_register_pattern [get_full_name [$pin instance]]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
      set driver [clock_driver $iterm]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set name [string map {\\\[ \[ \\\] \]} [$driver getName]]
      if {[dict exists $touched $name]} {
        break
      }
      set from [[$driver getMaster] getName]
      set to [faster_master $from]
      if {$to ne "" && [$db findMaster $to] ne "NULL"} {
        set before [fast_hold]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
        if {[fast_hold] < min($hold_floor, $before)} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
          puts "final: $name taken back, fast hold would be [format %.1f [fast_hold]] ps"
        } else {
          lappend trims [list $name $from $to]
          dict set touched $name 1
          puts "final: [get_full_name $pin] [format %.1f $behind] ps after the mean, $name $from to $to"
        }
        break
      }
      set iterm [$driver findITerm A]
    }
  }
}

for {set round 0} {$round < 12 && [fast_hold] < 0.0} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0]
  set iterm [sta::sta_to_db_pin [get_pins [get_full_name [[$path_end pin] instance]]/CLK]]
  set swapped 0
  while {!$swapped} {
    set driver [clock_driver $iterm]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set from [[$driver getMaster] getName]
    set to [faster_master $from]
    if {[string match skew_delay* [$driver getName]] && $to ne "" && [$db findMaster $to] ne "NULL"} {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$to] 0]
      lappend trims [list [$driver getName] $from $to]
      puts "final: hold [format %.1f [sta::time_sta_ui [$path_end slack]]] ps at [get_full_name [$path_end pin]], [$driver getName] $from to $to"
      set swapped 1
    }
    set iterm [$driver findITerm A]
  }
  if {!$swapped} {
    break
  }
}
set chosen [concat $chosen $trims]
set swap_list [open $swap_file a]
foreach trim $trims {
  puts $swap_list $trim
}
close $swap_list
puts "final: [llength $trims] trims, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]] ps SS, hold [format %.1f [fast_hold]] ps FF"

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
set stage final_swapped
source $flow_dir/scripts/report_stage.tcl
