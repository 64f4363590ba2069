# ----------------------------------------------------------------------
# census.tcl   cell census and ECO cell counts
# ----------------------------------------------------------------------

proc cell_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set census [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $census
}

proc is_fill {name census} {
  set master [[ord::get_db] findMaster [lindex [dict get $census $name] 0]]
  return [$master isFiller]
}

# write_eco_count BEFORE AFTER FILE NOTE lists the cells that were added,
# moved, removed or resized between two censuses, fill counted apart
proc write_eco_count {census_before census_after path note} {
  set counts [dict create added {} moved {} removed {} resized {}]
  dict for {name entry} $census_after {
    if {![dict exists $census_before $name]} {
      dict lappend counts added $name
      continue
    }
    lassign [dict get $census_before $name] master location orient
    lassign $entry new_master new_location new_orient
    if {$location ne $new_location || $orient ne $new_orient} {
      dict lappend counts moved $name
    }
    if {$master ne $new_master} {
      dict lappend counts resized $name
    }
  }
  dict for {name entry} $census_before {
    if {![dict exists $census_after $name]} {
      dict lappend counts removed $name
    }
  }

  set report [open $path w]
  foreach kind {added moved removed resized} {
    set fill 0
    foreach name [dict get $counts $kind] {
      set census [expr {$kind eq "removed" ? $census_before : $census_after}]
      incr fill [is_fill $name $census]
    }
    set total [llength [dict get $counts $kind]]
    puts $report [format "cells %-8s %5d   logic %5d   fill %5d" $kind $total [expr {$total - $fill}] $fill]
  }
  puts $report $note
  puts $report ""
  foreach kind {added moved removed resized} {
    foreach name [lsort [dict get $counts $kind]] {
      set census [expr {$kind eq "removed" ? $census_before : $census_after}]
      if {![is_fill $name $census]} {
        puts $report [format "%-8s %-48s %s" $kind $name [lindex [dict get $census $name] 0]]
      }
    }
  }
  close $report
}
