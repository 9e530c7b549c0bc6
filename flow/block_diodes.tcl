# Antenna diodes at the hardened blocks
# The LEF antenna models of the SRAMs and pad cells leave out the wire and gates inside
# them. The kit's antenna rules count those on the GDS, and an SRAM's own wire behind an
# input takes up to 41% of the ratio limit of 200. A driver or diode protects a gate only
# from the metal layer that joins it to the gate. A block's driver joins the net only at
# the block's pin, so gates in front of an SRAM output are unprotected below that layer.
# Each signal input of an SRAM or pad cell therefore gets an antenna diode beside its pin,
# and so does each gate input that an SRAM or pad output drives. Where the router takes
# the net then does not matter. Clock network pins are left to the clock tree, which
# puts its own buffers next to them.
# Detailed placement puts the diodes on legal sites; they are placed here at the pin,
# moved out of the block and its halo, or at the gate.

proc block_diode_hard { inst } {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad]}]
}

# A signal net inside the chip: not a supply, and not a port's net from a bond pad
proc block_diode_signal { net } {
  if { $net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  return [expr {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0}]
}

proc block_diode_clock { inst iterm } {
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  return [expr {$pin ne "NULL" && [sta::is_clock $pin]}]
}

# A point 1 um outside the block and its halo, on the side nearest the pin, inside the core
proc block_diode_site { inst iterm dbu core } {
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  # The rows stop at the halo that the floorplan gave the macros (MACRO_PLACE_HALO), which
  # the placement stage does not always see; detailed placement takes the diode on from
  # wherever it is put to the nearest free site.
  set halo $dbu
  if { [info exists ::env(MACRO_PLACE_HALO)] && [[$inst getMaster] isBlock] } {
    set halo [expr {$dbu + round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
  }
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 4000, $y))}]
  return [list $x $y]
}

proc block_diodes { } {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set diode [$db findMaster sg13g2_antennanp]
  if { $diode eq "NULL" } {
    utl::error FLW 1201 "No sg13g2_antennanp master for the block diodes."
  }
  set core [$block getCoreArea]

  # Pins and gates to protect, each with the point where its diode goes
  set targets {}
  set clock_pins 0
  foreach inst [$block getInsts] {
    if { ![block_diode_hard $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![block_diode_signal $net] } {
        continue
      }
      if { [block_diode_clock $inst $iterm] } {
        incr clock_pins
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend targets [list $net [block_diode_site $inst $iterm $dbu $core]]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if { ![$load isInputSignal] || [block_diode_hard $gate] } {
            continue
          }
          if { [block_diode_clock $gate $load] } {
            incr clock_pins
            continue
          }
          lappend targets [list $net [$gate getLocation]]
        }
      }
    }
  }

  set count 0
  set kept_nets 0
  foreach target $targets {
    lassign $target net site
    set name "block_diode_$count"
    set inst [odb::dbInst_create $block $diode $name]
    if { $inst eq "NULL" } {
      utl::error FLW 1202 "Could not create $name."
    }
    # A net that the flow keeps from the repair (set_dont_touch) takes its diode all the
    # same, and stays kept.
    set kept [$net isDoNotTouch]
    if { $kept } {
      $net setDoNotTouch 0
      incr kept_nets
    }
    [$inst findITerm A] connect $net
    if { $kept } {
      $net setDoNotTouch 1
    }
    $inst setLocation {*}$site
    $inst setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 1203 "$count antenna diodes placed at SRAM and pad pins and the gates they drive;\
    $clock_pins clock network pins left to the clock tree; $kept_nets of the diodes on\
    nets kept from the repair."
}

block_diodes
