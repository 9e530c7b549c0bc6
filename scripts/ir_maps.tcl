# Static IR drop of VDD and VSS, fed at the sign-off configuration's pad sources
#
# Run by scripts/ir_maps.py, which sets ODB, LIBS, SDC, ACTIVITY, SOURCES ({net layer x y} in um),
# VOLTS, OUT, PLATFORM_DIR and KIT_OHMS ({layer ohms}, per square or per cut), and optionally
# SPEF and AT_RING.

foreach name {ODB LIBS SDC ACTIVITY SOURCES VOLTS OUT PLATFORM_DIR KIT_OHMS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(ODB) $::env(LIBS) $::env(SDC) $::env(ACTIVITY)] {
  if { ![file readable $path] } {
    puts "ERROR: cannot read $path"
    exit 1
  }
}
set at_ring [expr {[info exists ::env(AT_RING)] && $::env(AT_RING) eq "1"}]

# Design
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Supply pins
# Cells that the tree builder and the repairs add keep no supply net until the flow's
# next global_connect, and the analysis would leave their current out, so the stored
# connection rules are applied here and the count is reported.
proc unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr count
      }
    }
  }
  return $count
}
set loose [unconnected_supply_pins]
if { $loose > 0 } {
  global_connect
  puts "global_connect: $loose supply pins had no net, [unconnected_supply_pins] still have none"
}

# Sources
# A source must lie on a wire of its net on its own layer, and the grid is fed over that
# net's wires on that layer inside the pad cell that holds the point, where the pad's
# supply bus meets its stub. Where the stubs are missing, AT_RING=1 moves each source
# straight towards the core onto the nearest TopMetal2 ring wire of the net, where its stub
# would land, and feeds a square of the ring's width there.
proc wire_at { net layer x y } {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne $layer } {
        continue
      }
      if { $x >= [$wire xMin] && $x <= [$wire xMax] && $y >= [$wire yMin] && $y <= [$wire yMax] } {
        return $wire
      }
    }
  }
  return {}
}

proc ring_landing { net x y } {
  set die [[ord::get_db_block] getDieArea]
  set centre [expr {([$die yMin] + [$die yMax]) / 2}]
  set best {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2" } {
        continue
      }
      if { $x < [$wire xMin] || $x > [$wire xMax] || [$wire getDX] < [$wire getDY] } {
        continue
      }
      set middle [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if { ($y < $centre) != ($middle < $centre) } {
        continue
      }
      set distance [expr {abs($middle - $y)}]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance $middle]
      }
    }
  }
  if { $best eq {} } {
    return {}
  }
  return [lindex $best 1]
}

proc pad_at { x y } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match PAD* [[$inst getMaster] getType]] } {
      continue
    }
    set box [$inst getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return $inst
    }
  }
  return {}
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  if { $x1 <= $x0 || $y1 <= $y0 } {
    return {}
  }
  return $box
}

proc feed_boxes { net layer x y } {
  set inside {}
  set pad [pad_at $x $y]
  if { $pad ne {} } {
    set outline [$pad getBBox]
    set inside [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  } else {
    set wire [wire_at $net $layer $x $y]
    set half [expr {min([$wire getDX], [$wire getDY]) / 2}]
    set inside [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne $layer } {
        continue
      }
      set box [overlap $inside [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
      if { $box ne {} } {
        lappend boxes $box
      }
    }
  }
  return [list [expr {$pad eq {} ? "" : [$pad getName]}] $boxes]
}

set nets {}
foreach source $::env(SOURCES) {
  lassign $source name layer x_um y_um
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "ERROR: no net $name"
    exit 1
  }
  if { [lsearch $nets $name] < 0 } {
    lappend nets $name
    set feeds($name) {}
  }
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  if { [wire_at $net $layer $x $y] eq {} } {
    if { !$at_ring } {
      puts "ERROR: source $name $layer $x_um $y_um lies on no wire of $name"
      exit 1
    }
    set y [ring_landing $net $x $y]
    if { $y eq {} } {
      puts "ERROR: source $name $layer $x_um $y_um has no ring wire in front of it"
      exit 1
    }
    puts [format "source %s %s %.2f %.2f moved to the ring at y %.2f" $name $layer $x_um $y_um [expr {double($y) / $dbu}]]
    set layer TopMetal2
  }
  lassign [feed_boxes $net $layer $x $y] pad boxes
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    lappend feeds($name) [list $layer {*}$box]
  }
  puts [format "source %s %s %.2f %.2f fed over %d boxes, %.0f um2%s" $name $layer $x_um $y_um [llength $boxes] \
    $area [expr {$pad eq "" ? "" : " in $pad"}]]
}

# Parasitics
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Activity of the power virus, as sign-off's simulation of the final netlist wrote it
namespace eval ::so {}
source $::env(ACTIVITY)
report_power > $::env(OUT)/power.rpt

# Resistances
# The flow's set_layer_rc values are stored in the database, and they are fitted for
# signal-wire delay, with Metal1 at ten times the kit's sheet resistance and vias at a
# tenth of its cut resistance. The grid is solved with the kit's own values.
foreach {name ohms} $::env(KIT_OHMS) {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } {
    puts "ERROR: no layer $name"
    exit 1
  }
  set stored [$layer getResistance]
  if { [$layer getType] eq "ROUTING" } {
    set width [expr {double([$layer getWidth]) / $dbu}]
    set_layer_rc -layer $name -resistance [sta::resistance_sta_ui [expr {$ohms / $width}]]
  } else {
    set_layer_rc -via $name -resistance [sta::resistance_sta_ui $ohms]
  }
  if { abs([$layer getResistance] / $ohms - 1.0) > 1e-6 } {
    puts "ERROR: $name takes [$layer getResistance] ohms, not the kit's $ohms"
    exit 1
  }
  if { abs($stored / $ohms - 1.0) > 1e-6 } {
    puts [format "resistance %s %g ohms in the database, %g from the kit" $name $stored $ohms]
  }
}

# Pads
# The pads' own current is drawn from IOVDD and IOVSS, and the switching power that
# Liberty gives them is that of the board load, so their core supply pins are taken
# off the grid for the solve.
set pad_pins 0
foreach inst [$block getInsts] {
  if { ![string match PAD* [[$inst getMaster] getType]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"
         && [[$iterm getNet] getName] in $nets } {
      $iterm disconnect
      incr pad_pins
    }
  }
}
puts "PADS $pad_pins supply pins taken off the grid"

# Feeds
# The supply enters at the bond pads, above the net's own pins, and reaches the grid
# through the pad cells, whose metal the database does not hold. So the bond pads and
# those pins are taken off, and each net is fed over its pad cells' boxes alone.
set bond_pins 0
foreach name $nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "COVER" } {
      $iterm disconnect
      incr bond_pins
    }
  }
  set term {}
  foreach bterm [$net getBTerms] {
    set term $bterm
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  if { $term eq {} } {
    set term [odb::dbBTerm_create $net ${name}_feed]
  }
  set pin [odb::dbBPin_create $term]
  foreach feed $feeds($name) {
    lassign $feed layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  $pin setPlacementStatus FIRM
}
puts "BONDS $bond_pins bond pad pins taken off"

# Drop
foreach name $nets {
  set voltage [expr {[string match *SS* $name] ? 0.0 : $::env(VOLTS)}]
  set_pdnsim_net_voltage -net $name -voltage $voltage
}
foreach name $nets {
  analyze_power_grid -net $name -voltage_file $::env(OUT)/$name.voltage.csv -error_file $::env(OUT)/$name.errors
}

# Die outline for the pictures
set die [$block getDieArea]
set file [open $::env(OUT)/die.txt w]
puts $file [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $file
