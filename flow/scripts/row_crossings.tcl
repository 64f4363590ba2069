# ----------------------------------------------------------------------
# row_crossings.tcl   keep repair cells off paths across the macro row
# ----------------------------------------------------------------------

# Over the macros M2 and M4 are blocked and no horizontal layer is left, so
# a wire from one side of the macro row to the other has to run under it.
# Placement and repair see straight Steiner paths and leave nets that global
# routing overflows on: buffers in one bank channel that drive pins in the
# other, and macro pins whose net lies beyond the macro. The tree builder
# clusters sinks across macros too, so on clock nets the tree's own buffer
# that drives the net moves, and its loads stay. Moving the loads as well
# took leaf buffers that feed registers up a channel or the copy A fence
# down below the row, up to 70 um from their registers (clock-pin slew of
# 160 to 240 ps at SS on global route).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set row_macros {}
set row_bottom 1e18
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend row_macros [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set below_row  [expr {$row_bottom - round($macro_halo * $dbu) - $row_height}]

proc terminal_xy {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lrange [$iterm getAvgXY] 1 2
  } else {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# A macro pin lies just inside its macro's edge, so a macro counts as lying
# between two points once its outline, less a margin, does. Macros stacked
# in one column with less than a micron between them block together.
proc crosses_macro {a b} {
  global row_macros dbu
  lassign $a ax ay
  lassign $b bx by
  set margin [expr {round(0.5 * $dbu)}]
  set spans {}
  foreach box $row_macros {
    if {[$box xMin] + $margin >= min($ax, $bx) && [$box xMax] - $margin <= max($ax, $bx)} {
      lappend spans [list [$box xMin] [$box yMin] [$box yMax]]
    }
  }
  foreach span $spans {
    lassign $span x y0 y1
    foreach other [lsort -integer -index 1 $spans] {
      lassign $other other_x other_y0 other_y1
      if {$other_x == $x && $other_y0 <= $y1 + $dbu && $other_y1 > $y1} {
        set y1 $other_y1
      }
    }
    if {$y0 <= min($ay, $by) && $y1 >= max($ay, $by)} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- channel mouths
# A macro pin is reached only through the channel that it faces. When the
# other end of its net lies beyond the macro, that channel is outside the
# net's bounding box, and global routing finds the way round (down the
# channel, under the macro row and back) only after many passes, or not at
# all. Such pins get a buffer at the foot of their channel. Pins of one macro
# edge on one net share it. For an output pin the buffer drives the rest of
# the net, for input pins it takes their place on the net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set mouth_buffers 0
set buffer_master [[ord::get_db] findMaster $channel_buffer]
set offset [expr {round($bank_channel * $dbu / 2)}]
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set edges {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] in $macro_clock_pins} {
      continue
    }
    set box [$inst getBBox]
    set x [lindex [terminal_xy $iterm] 0]
    set east [expr {abs($x - [$box xMax]) < abs($x - [$box xMin])}]
    dict lappend edges [list [$inst getName] $east $x] $iterm
  }
  dict for {edge pins} $edges {
    lassign $edge name east pin_x
    set beyond 0
    foreach iterm [$net getITerms] {
      if {$iterm in $pins} {
        continue
      }
      set x [lindex [terminal_xy $iterm] 0]
      if {($east && $x < $pin_x - 2 * $offset) || (!$east && $x > $pin_x + 2 * $offset)} {
        set beyond 1
      }
    }
    if {!$beyond} {
      continue
    }
    set mouth_x [expr {$east ? $pin_x + $offset : $pin_x - $offset}]
    set buffer [odb::dbInst_create $block $buffer_master "mouth_buffer_[$net getId]_$mouth_buffers"]
    set branch [odb::dbNet_create $block "mouth_net_[$net getId]_$mouth_buffers"]
    # An output pin hands the whole net to its buffer, so no other edge of
    # the net is looked at after it.
    if {[[lindex $pins 0] isOutputSignal]} {
      foreach iterm [$net getITerms] {
        if {$iterm ni $pins} {
          $iterm disconnect
          $iterm connect $branch
        }
      }
    } else {
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $mouth_x $below_row
    $buffer setPlacementStatus PLACED
    incr mouth_buffers
    if {[[lindex $pins 0] isOutputSignal]} {
      break
    }
  }
}
if {$mouth_buffers} {
  global_connect
}
puts "row_crossings: $mouth_buffers buffers at channel mouths"

# ---------------------------------------------------------------- cells in the row
# A cell in the row whose net reaches past a macro moves down below the row,
# where legalization puts it in the logic band.
set moved 0
for {set pass 0} {$pass < 4} {incr pass} {
  set moved_now 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set terminals {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in [concat $macro_clock_pins CLK]
          || [regexp {^(clkbuf|delaybuf|clkload)} [[$iterm getInst] getName]]} {
        set clocked 1
      }
      set xy [terminal_xy $iterm]
      if {[lindex $xy 1] > $row_bottom} {
        lappend terminals [list $iterm $xy]
      }
    }
    if {[llength $terminals] < 2} {
      continue
    }
    set crossing 0
    foreach first $terminals {
      foreach second $terminals {
        if {[crosses_macro [lindex $first 1] [lindex $second 1]]} {
          set crossing 1
        }
      }
    }
    if {!$crossing} {
      continue
    }
    set driver [net_driver $net]
    foreach terminal $terminals {
      set inst [[lindex $terminal 0] getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
        continue
      }
      if {$clocked && ($driver eq "NULL" || $inst ne [$driver getInst]
                       || ![regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]])} {
        continue
      }
      $inst setLocation [lindex [$inst getLocation] 0] $below_row
      incr moved_now
    }
  }
  incr moved $moved_now
  if {!$moved_now} {
    break
  }
}
puts "row_crossings: $moved cells moved below the macro row"
