# Metal patches on the routed database
# Usage: openroad -exit -no_init flow/metal_patch.tcl with env ODB_IN, ODB_OUT and PATCHES,
# a file of lines "net layer x1 y1 x2 y2" (um); '#' starts a comment.
#
# A patch is a rectangle of a net's own metal that fills a step between shapes of that
# net, where the router's wire, its via pads and its patches meet with 5 nm offsets and
# leave a notch that the kit's DRC deck counts as a space violation. A patch goes in only
# where it is safe on the database as it stands:
# - the net has shapes on the layer that overlap the rectangle, and the rectangle lies
#   inside the bounding box of those shapes, so it only fills between them;
# - no shape of another net on the layer (wires, special wires, instance pins and
#   obstructions) comes within the layer's minimum spacing of it.
# Otherwise the patch is left out with a line that says why, and the DRC of the finished
# GDS is what judges the result. The patch is a RECT of the net's routed wire, as the
# router writes its own patches, so the DEF and the GDS carry it.

proc patch_fail { text } {
  utl::error FLW 1101 $text
}

foreach name {ODB_IN ODB_OUT PATCHES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    patch_fail "$name is not set."
  }
}
if { ![file readable $::env(PATCHES)] } {
  patch_fail "Cannot read $::env(PATCHES)."
}
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rectangles {layer x1 y1 x2 y2} of a routed wire, via pads included
proc wire_rects { wire } {
  set rects {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { $layer eq "NULL" } {
            continue
          }
          # the via's boxes are relative to its origin, which the via shape is centred on
          # only for a symmetric cut; the origin is the path point
          set point [$path_shape cget -point]
          lappend rects [list [$layer getName] [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                                               [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
      } else {
        lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  # The router's own patches (RECT) are no path shapes. The decoder gives each one's
  # point and layer; its four offsets are the RECT entry's data and the three operands
  # after it in the wire's entries (entry code 14), in the same order.
  set offsets {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if { ([$wire getOpcode $i] & 31) == 14 } {
      lappend offsets [lmap j {0 1 2 3} { $wire getData [expr {$i + $j}] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  while { [set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $code == $odb::dbWireDecoder_RECT } {
      if { $count >= [llength $offsets] } {
        patch_fail "[[$wire getNet] getName]: more RECTs decoded than entries read."
      }
      lassign [$decoder getPoint] x y
      lassign [lindex $offsets $count] dx1 dy1 dx2 dy2
      lappend rects [list [[$decoder getLayer] getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      incr count
    }
  }
  if { $count != [llength $offsets] } {
    patch_fail "[[$wire getNet] getName]: $count RECTs decoded against [llength $offsets] entries."
  }
  return $rects
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Distance between two rectangles (0 where they touch or overlap)
proc distance { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

proc near { box window } {
  return [expr {[$box xMin] < [lindex $window 2] && [$box xMax] > [lindex $window 0] &&
                [$box yMin] < [lindex $window 3] && [$box yMax] > [lindex $window 1]}]
}

# A master's pin and obstruction boxes on a layer, in the master's coordinates
proc master_boxes { master layer } {
  set boxes {}
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] eq $layer } {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq $layer } {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# A master box placed with the instance's orientation; an orientation other than the
# four of the rows gives the whole instance box, which can only refuse more patches.
proc place_box { box inst } {
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign $box x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
    MX { return [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]] }
    MY { return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}]] }
    R180 { return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}]] }
    default { return [list $x0 $y0 [$bbox xMax] [$bbox yMax]] }
  }
}

set applied 0
set refused 0
set stream [open $::env(PATCHES)]
set number 0
while { [gets $stream line] >= 0 } {
  incr number
  regsub {#.*} $line {} line
  if { [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 6 } {
    patch_fail "$::env(PATCHES) line $number: expected 'net layer x1 y1 x2 y2'."
  }
  lassign $line net_name layer_name x1 y1 x2 y2
  set net [$block findNet $net_name]
  set layer [$tech findLayer $layer_name]
  if { $net eq "NULL" || $layer eq "NULL" } {
    utl::warn FLW 1102 "Patch on line $number left out: no net $net_name or no layer $layer_name."
    incr refused
    continue
  }
  set patch [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    utl::warn FLW 1102 "Patch on line $number left out: $net_name has no routed wire."
    incr refused
    continue
  }

  # the net's own shapes under the patch
  set own {}
  foreach rect [wire_rects $wire] {
    if { [lindex $rect 0] eq $layer_name && [overlaps [lrange $rect 1 4] $patch] } {
      lappend own [lrange $rect 1 4]
    }
  }
  if { [llength $own] == 0 } {
    utl::warn FLW 1102 "Patch on line $number left out: $net_name has no $layer_name shape under it."
    incr refused
    continue
  }
  set bx1 [tcl::mathfunc::min {*}[lmap r $own { lindex $r 0 }]]
  set by1 [tcl::mathfunc::min {*}[lmap r $own { lindex $r 1 }]]
  set bx2 [tcl::mathfunc::max {*}[lmap r $own { lindex $r 2 }]]
  set by2 [tcl::mathfunc::max {*}[lmap r $own { lindex $r 3 }]]
  lassign $patch px1 py1 px2 py2
  if { $px1 < $bx1 || $py1 < $by1 || $px2 > $bx2 || $py2 > $by2 } {
    utl::warn FLW 1102 [format "Patch on line %d left out: it reaches beyond the bounding box of %s's %s shapes under it (%.3f %.3f %.3f %.3f um)." \
      $number $net_name $layer_name [ord::dbu_to_microns $bx1] [ord::dbu_to_microns $by1] [ord::dbu_to_microns $bx2] [ord::dbu_to_microns $by2]]
    incr refused
    continue
  }

  # other nets' shapes within the layer's minimum spacing
  set spacing [$layer getSpacing]
  set reach [expr {$spacing + 1000}]
  set window [list [expr {$px1 - $reach}] [expr {$py1 - $reach}] [expr {$px2 + $reach}] [expr {$py2 + $reach}]]
  set conflicts {}
  foreach other [$block getNets] {
    if { $other eq $net } {
      continue
    }
    # every routed wire is read, since a wire's bounding box does not reach Tcl
    set other_wire [$other getWire]
    if { $other_wire ne "NULL" } {
      foreach rect [wire_rects $other_wire] {
        if { [lindex $rect 0] eq $layer_name && [distance [lrange $rect 1 4] $patch] < $spacing } {
          lappend conflicts [$other getName]
        }
      }
    }
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox getTechLayer] eq $layer && [distance [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $patch] < $spacing } {
          lappend conflicts [$other getName]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if { ![near $bbox $window] } {
      continue
    }
    foreach box [master_boxes [$inst getMaster] $layer] {
      set rect [place_box $box $inst]
      if { [distance $rect $patch] < $spacing } {
        lappend conflicts "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  if { [llength $conflicts] > 0 } {
    utl::warn FLW 1102 "Patch on line $number left out: within [ord::dbu_to_microns $spacing] um of [join [lsort -unique $conflicts] {, }]."
    incr refused
    continue
  }

  # the rectangle as a patch of the net's wire, relative to its lower left corner
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $px1 $py1
  $encoder addRect 0 0 [expr {$px2 - $px1}] [expr {$py2 - $py1}]
  $encoder end
  incr applied
  utl::info FLW 1103 [format "Patch on line %d on %s, %s %.3f %.3f %.3f %.3f um, over %d of its shapes." \
    $number $net_name $layer_name $x1 $y1 $x2 $y2 [llength $own]]
}
close $stream
utl::info FLW 1104 "$applied metal patches applied, $refused left out."
write_db $::env(ODB_OUT)
