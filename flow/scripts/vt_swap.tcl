# ----------------------------------------------------------------------
# vt_swap.tcl   setup ECO by threshold-voltage swaps on a routed level
# ----------------------------------------------------------------------

# The R, L and SL flavours of a cell share one footprint and pin layout, so
# a swap changes no wire and the extracted parasitics stay valid. Sourced at
# the end of a final stage, with both corners and the SPEF loaded, it picks
# the swaps and writes them to reports/vt_swaps.txt. Run on its own with
# VT_SWAP_APPLY set, it applies that list to 6_routed.odb, which must be read
# afresh because extraction drops the router's patches from the session,
# and writes 6_final.odb.

proc faster_master {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# ---------------------------------------------------------------- apply
if {[info exists ::env(VT_SWAP_APPLY)]} {
  source $::env(FLOW_DIR)/scripts/load.tcl
  set swap_file $build_dir/reports/vt_swaps.txt
  read_db $build_dir/6_routed.odb
  set swaps [open $swap_file]
  set applied 0
  foreach line [split [read $swaps] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line inst_name from to
    set cell [get_cells $inst_name]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $from} {
      error "vt_swap: cannot apply '$line'"
    }
    replace_cell $cell [lindex [get_lib_cells */$to] 0]
    incr applied
  }
  close $swaps
  puts "vt_swap: $applied swaps applied"
  global_connect
  check_placement -verbose
  write_db  $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
  exit
}

# ---------------------------------------------------------------- choose
# Each round takes the failing setup paths at the slow corner and moves every
# cell between launch and capture one flavour faster. A round that breaks
# hold at the fast corner is taken back and ends the search.
proc data_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    # Ports have no instance of their own
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    lappend cells [get_full_name $inst]
    if {[string match */CLK [get_full_name $pin]]} {
      break
    }
  }
  lsort -unique $cells
}

set vt_swap_rounds 6
set vt_swap_margin 5.0               ;# ps of setup slack sought at SS
set swap_file $build_dir/reports/vt_swaps.txt
set db [ord::get_db]
# A swap may not make fast hold worse than the ECO rounds left it, nor
# negative where it was met. A miss of -0.9 ps on a scan connection, which no
# swap touches, took back every round of run top-e9.
set hold_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
set chosen {}
for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $vt_swap_margin] {
    set candidates [concat $candidates [data_path_cells $path_end]]
  }
  set candidates [lsort -unique $candidates]
  set round_swaps {}
  foreach name $candidates {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      continue
    }
    set from [get_property $cell ref_name]
    set to [faster_master $from]
    if {$to eq "" || [$db findMaster $to] eq "NULL"} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
    lappend round_swaps [list $name $from $to]
  }
  if {![llength $round_swaps]} {
    break
  }
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  if {$hold < $hold_floor} {
    foreach swap $round_swaps {
      lassign $swap name from to
      replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
    }
    puts "vt_swap: round $round taken back, fast hold would be [format %.1f $hold] ps"
    break
  }
  set chosen [concat $chosen $round_swaps]
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  puts [format "vt_swap: round %d, %d swaps, setup WNS %.1f ps, fast hold WNS %.1f ps" \
    $round [llength $round_swaps] $setup $hold]
  if {$setup >= $vt_swap_margin} {
    break
  }
}

# ---------------------------------------------------------------- slew
# Pins over the slew limit after routing sit at the end of long nets, such as
# those from the channel mouths. Their drivers move one flavour faster, which
# steepens the edge without touching the wires.
proc swap_faster {name} {
  global db
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    return {}
  }
  set from [get_property $cell ref_name]
  set to [faster_master $from]
  if {$to eq "" || [$db findMaster $to] eq "NULL"} {
    return {}
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
  return [list [list $name $from $to]]
}

proc take_back {swaps} {
  foreach swap $swaps {
    lassign $swap name from to
    replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
  }
}

for {set round 1} {$round <= 2} {incr round} {
  set slew_report $build_dir/reports/vt_slew_$round.txt
  report_check_types -max_slew -violators > $slew_report
  set drivers {}
  foreach line [split [exec cat $slew_report] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set round_swaps {}
  foreach name [lsort -unique $drivers] {
    set round_swaps [concat $round_swaps [swap_faster $name]]
  }
  if {![llength $round_swaps]} {
    break
  }
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  if {$hold < $hold_floor} {
    take_back $round_swaps
    puts "vt_swap: slew round $round taken back, fast hold would be [format %.1f $hold] ps"
    break
  }
  set chosen [concat $chosen $round_swaps]
  puts "vt_swap: slew round $round, [llength $round_swaps] drivers swapped"
}

# ---------------------------------------------------------------- clock leaves
# Port registers must arrive within 5% of the period of the mean. The leaf
# buffers of those that come late move one flavour faster.
if {[info exists port_register_pattern]} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set leaves {}
  dict for {pin corners} $latencies {
    set behind [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
    set register [get_full_name [$pin instance]]
    if {$behind > $port_skew_target && [regexp $port_register_pattern $register]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend leaves [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
  set leaf_swaps {}
  foreach name [lsort -unique $leaves] {
    set leaf_swaps [concat $leaf_swaps [swap_faster $name]]
  }
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  if {$hold < $hold_floor} {
    take_back $leaf_swaps
    puts "vt_swap: clock leaves taken back, fast hold would be [format %.1f $hold] ps"
  } else {
    set chosen [concat $chosen $leaf_swaps]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set sum 0.0
    dict for {pin corners} $latencies {
      set sum [expr {$sum + [dict get $corners slow]}]
    }
    set mean [expr {$sum / [dict size $latencies]}]
    set worst 0.0
    dict for {pin corners} $latencies {
      if {[regexp $port_register_pattern [get_full_name [$pin instance]]]} {
        set worst [expr {max($worst, abs([sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]))}]
      }
    }
    puts [format "vt_swap: %d clock leaf buffers swapped, port registers within %.1f ps of the mean at SS" \
      [llength $leaf_swaps] $worst]
  }
}

set swaps [open $swap_file w]
puts $swaps "# instance from to, written by flow/scripts/vt_swap.tcl"
foreach swap $chosen {
  puts $swaps $swap
}
close $swaps
puts "vt_swap: [llength $chosen] swaps written to $swap_file"
