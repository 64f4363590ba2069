# ----------------------------------------------------------------------
# clock_split.tcl   split a clock driver's sinks with a copy
# ----------------------------------------------------------------------

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

# A copy of a clock buffer or clock gate with the same inputs, driving sinks
proc clone_driver {driver sinks name} {
  global block
  set master [$driver getMaster]
  set clone [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      [$clone findITerm $mterm_name] connect $net
    } elseif {[$iterm getNet] ne "NULL"} {
      [$clone findITerm $mterm_name] connect [$iterm getNet]
    }
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  lassign [centroid $sinks] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $clone
}

# The sinks of a driver's output net, cut in two across their longer side
proc split_sinks {driver} {
  set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  set sinks {}
  foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted {}
  foreach iterm $sinks {
    lappend sorted [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set half {}
  set rest {}
  foreach entry $sorted {
    if {[llength $half] < [llength $sorted] / 2} {
      lappend half [lindex $entry 1]
    } else {
      lappend rest [lindex $entry 1]
    }
  }
  return [list $half $rest]
}
