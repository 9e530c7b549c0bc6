# Core supply pads to the core ring

# pdngen's -connect_to_pads joins nothing on this pad ring, so each core supply pad gets
# its own stub. The VDD ring lies outside the VSS ring. A VDD pad's core bus is on
# TopMetal2, which the pad's VSS bus does not use, so its stub stays on TopMetal2 and
# ends in the VDD ring. A VSS pad's bus is on TopMetal1, so its stub runs on TopMetal1
# under the VDD ring and is joined to the VSS ring by a TopVia2 array.
# The kit's slit rule (Slt.c) allows no TopMetal1 or TopMetal2 wider than 30 um in both
# directions without slits. A stub is therefore a head over the pad's bus, 25 um long,
# and fingers of under 20 um with 6 um between them from the head to the ring. The head
# carries the sign-off power source at the bus; the fingers cross the ring, whose width is
# 20 um.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set via   [$tech findVia TopVia2EWNS]

# Ring segments of a net on TopMetal2, the horizontal ones at the north and south edges
proc ring_segments { net } {
  set segments {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getWireShapeType] ne "RING" } {
        continue
      }
      if { [[$box getTechLayer] getName] eq "TopMetal2" } {
        lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $segments
}

# TopMetal1 shapes of a net: the VDD straps that the VSS stubs keep clear of, and the VSS
# straps that their fingers keep at spacing from
proc tm1_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" } {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# The widest x interval of [low, high] that keeps clear of every shape crossing y1..y2
# Finger intervals of [x1, x2], as few as keep each within most, gap apart, on the 5 nm grid
proc fingers { x1 x2 most gap } {
  set count [expr {int(ceil(double($x2 - $x1 + $gap) / ($most + $gap)))}]
  set width [expr {(($x2 - $x1 - ($count - 1) * $gap) / $count) / 5 * 5}]
  set intervals {}
  for { set i 0 } { $i < $count } { incr i } {
    set from [expr {$x1 + $i * ($width + $gap)}]
    lappend intervals [list $from [expr {$from + $width}]]
  }
  # the last finger ends at x2
  lset intervals end 1 $x2
  return $intervals
}

# A finger's interval with each edge moved back to space from a shape of the same net
# and layer that crosses the finger's y1..y2 and lies beside it closer than space, so
# that the two leave no notch under the layer's spacing rule. On int-18 a VSS finger
# ended 0.15 um short of a VSS strap on TopMetal1 (TM1.b, 1.64 um), and another 1.32 um
# short. A shape that overlaps or abuts the finger merges with it and is left as it is.
proc finger_clear { interval y1 y2 shapes space } {
  lassign $interval fx1 fx2
  foreach shape $shapes {
    lassign $shape sx1 sy1 sx2 sy2
    if { $sy2 <= $y1 || $sy1 >= $y2 } {
      continue
    }
    if { $sx1 > $fx2 && $sx1 - $fx2 < $space } {
      set fx2 [expr {$sx1 - $space}]
    }
    if { $sx2 < $fx1 && $fx1 - $sx2 < $space } {
      set fx1 [expr {$sx2 + $space}]
    }
  }
  return [list $fx1 $fx2]
}

# Head and fingers of a stub from the pad's bus (bus_y) towards the ring (end_y), the
# fingers kept at space from the given shapes of the same net and layer (finger_clear)
proc stub_boxes { swire layer x1 x2 bus_y end_y head_length most gap {shapes {}} {space 0} } {
  set head_end [expr {$bus_y < $end_y ? $bus_y + $head_length : $bus_y - $head_length}]
  odb::dbSBox_create $swire $layer $x1 [expr {min($bus_y, $head_end)}] $x2 \
    [expr {max($bus_y, $head_end)}] STRIPE
  set fy1 [expr {min($head_end, $end_y)}]
  set fy2 [expr {max($head_end, $end_y)}]
  set intervals [lmap interval [fingers $x1 $x2 $most $gap] {
    finger_clear $interval $fy1 $fy2 $shapes $space
  }]
  foreach interval $intervals {
    lassign $interval fx1 fx2
    if { $fx2 - $fx1 < 5 * [[ord::get_db_tech] getDbUnitsPerMicron] } {
      utl::error FLW 916 "A stub finger of [expr {($fx2 - $fx1) / 1000.0}] um is under 5 um after keeping clear of its net's straps."
    }
    lassign $interval fx1 fx2
    if { $fx2 - $fx1 >= 20 * [[ord::get_db_tech] getDbUnitsPerMicron] } {
      utl::error FLW 915 "A stub finger of [expr {($fx2 - $fx1) / 1000.0}] um is not under 20 um."
    }
    odb::dbSBox_create $swire $layer $fx1 [expr {min($head_end, $end_y)}] $fx2 \
      [expr {max($head_end, $end_y)}] STRIPE
  }
  return $intervals
}

proc clear_interval { low high y1 y2 shapes gap } {
  set blocked {}
  foreach shape $shapes {
    lassign $shape sx1 sy1 sx2 sy2
    if { $sy2 > $y1 && $sy1 < $y2 && $sx2 + $gap > $low && $sx1 - $gap < $high } {
      lappend blocked [list [expr {$sx1 - $gap}] [expr {$sx2 + $gap}]]
    }
  }
  set best {}
  set best_width 0
  set start $low
  foreach range [lsort -integer -index 0 $blocked] {
    lassign $range b1 b2
    if { $b1 - $start > $best_width } {
      set best [list $start $b1]
      set best_width [expr {$b1 - $start}]
    }
    if { $b2 > $start } {
      set start $b2
    }
  }
  if { $high - $start > $best_width } {
    set best [list $start $high]
  }
  return $best
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_swire [odb::dbSWire_create $vdd ROUTED]
set vss_swire [odb::dbSWire_create $vss ROUTED]
set vdd_ring [ring_segments $vdd]
set vss_ring [ring_segments $vss]
set vdd_straps [tm1_shapes $vdd]
set vss_straps [tm1_shapes $vss]
set inset [expr {5 * $dbu}]
set gap   [expr {3 * $dbu}]
set pitch [expr {round(1.96 * $dbu)}]
set head_length [expr {25 * $dbu}]
set finger_most [expr {round(19.5 * $dbu)}]
set finger_gap [expr {6 * $dbu}]
# TopMetal1's spacing rule (TM1.b) is 1.64 um
set strap_space [expr {2 * $dbu}]
set stubs 0
set vias  0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ne "sg13g2_IOPadVdd" && $master ne "sg13g2_IOPadVss" } {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] + $inset}]
  set x2 [expr {[$box xMax] - $inset}]
  set south [expr {[$box yMin] < [[$block getCoreArea] yMin]}]

  # Core bus of the pad, 140 to 158 um (VDD) or 160 to 178 um (VSS) from its outer edge
  if { $master eq "sg13g2_IOPadVdd" } {
    set net $vdd
    set swire $vdd_swire
    set rings $vdd_ring
    set bus_from [expr {round(141.5 * $dbu)}]
  } else {
    set net $vss
    set swire $vss_swire
    set rings $vss_ring
    set bus_from [expr {160 * $dbu}]
  }

  # Ring segment on this pad's side
  set ring {}
  foreach segment $rings {
    lassign $segment rx1 ry1 rx2 ry2
    if { $rx1 <= $x1 && $rx2 >= $x2 && (($south && $ry1 < [[$block getCoreArea] yMin]) ||
                                         (!$south && $ry2 > [[$block getCoreArea] yMax])) } {
      set ring $segment
    }
  }
  if { $ring eq {} } {
    utl::error FLW 911 "No [$net getName] ring segment faces pad [$inst getName]."
  }
  lassign $ring rx1 ry1 rx2 ry2

  if { $south } {
    set y1 [expr {[$box yMin] + $bus_from}]
    set y2 $ry2
    set bus_y $y1
    set end_y $y2
  } else {
    set y1 $ry1
    set y2 [expr {[$box yMax] - $bus_from}]
    set bus_y $y2
    set end_y $y1
  }

  if { $master eq "sg13g2_IOPadVdd" } {
    # The pad's TopMetal2 bus spans 7.5 to 72.5 um of its width
    set x1 [expr {[$box xMin] + round(7.5 * $dbu)}]
    set x2 [expr {[$box xMax] - round(7.5 * $dbu)}]
    stub_boxes $swire $tm2 $x1 $x2 $bus_y $end_y $head_length $finger_most $finger_gap
  } else {
    set interval [clear_interval $x1 $x2 $y1 $y2 $vdd_straps $gap]
    if { $interval eq {} || [lindex $interval 1] - [lindex $interval 0] < 20 * $dbu } {
      utl::error FLW 912 "No room for a VSS stub of 20 um at pad [$inst getName]."
    }
    lassign $interval x1 x2
    set intervals [stub_boxes $swire $tm1 $x1 $x2 $bus_y $end_y $head_length $finger_most \
      $finger_gap $vss_straps $strap_space]

    # TopVia2 array where each finger crosses its ring
    # A VSS strap that lands on the ring inside the stub already has pdngen's via array
    # there, so the stub's own cuts keep clear of it (two arrays would break TV2.a/b).
    foreach interval $intervals {
    lassign $interval x1 x2
    for { set y [expr {$ry1 + $dbu}] } { $y + $dbu <= $ry2 } { incr y $pitch } {
      for { set x [expr {$x1 + $dbu}] } { $x + $dbu <= $x2 } { incr x $pitch } {
        set clear 1
        foreach strap $vss_straps {
          lassign $strap sx1 sy1 sx2 sy2
          if { $x + 2 * $dbu > $sx1 && $x - 2 * $dbu < $sx2 && $y < $sy2 && $y > $sy1 } {
            set clear 0
          }
        }
        if { $clear } {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr vias
        }
      }
    }
    }
  }
  incr stubs
}

if { $stubs != 12 } {
  utl::error FLW 913 "Expected 12 core supply pads, found $stubs."
}
utl::info FLW 914 "Core supply pads joined to the ring: $stubs stubs, $vias TopVia2 cuts."
