# ----------------------------------------------------------------------
# port_registers.tcl   registers on the core clock's port paths
# ----------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival. Those are taken here from the timed paths of all
# ports but the clocks and the resets, whose paths end on the reset
# synchronizers and are bounded without clock latency: an output port takes every path that ends on it,
# since one path names only its worst register, and an input port the
# registers that its paths reach. The scan outputs count too, since the
# functional mode times them (the last register of chain 16 was left out of
# the list of build i1). The partitions' pins are not ports of this level.
# Sets port_registers (a dict of register names) and port_register_pattern.
set port_data_inputs  [get_ports -filter "direction == input" *]
foreach clock_port [get_ports {clk_core clk_ring rst_core_n rst_ring_n}] {
  set port_data_inputs [lsearch -all -inline -not -exact $port_data_inputs $clock_port]
}
set port_data_outputs [get_ports -filter "direction == output" *]

proc add_port_register {inst} {
  global port_registers tile_master
  if {$inst eq "NULL" || [get_full_name $inst] eq "" || [get_property $inst ref_name] eq $tile_master} {
    return
  }
  dict set port_registers [get_full_name $inst] 1
}

set port_registers {}
foreach path_end [find_timing_paths -to $port_data_outputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  # A path's pins run from its end back to the launching clock pin
  foreach pin [[$path_end path] pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      add_port_register [$pin instance]
      break
    }
  }
}
foreach path_end [find_timing_paths -from $port_data_inputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  add_port_register [[$path_end pin] instance]
}

set escaped {}
foreach name [dict keys $port_registers] {
  lappend escaped [regsub -all {[][$.\\()*+?^{}|]} $name {\\&}]
}
set port_register_pattern "^([join $escaped |])\$"
puts "port registers: [dict size $port_registers]"
