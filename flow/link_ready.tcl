# rx_ready output stage at its pad
# rx_ready leaves the rx_ready register through the force gate (a NOR that holds it low
# from the core) and the 16 mA pad into 5 pF, within 5.2 ns of the rx_clk pin. The pad
# takes 3.4 ns of that with a sharp input edge and 3.9 ns with the 0.52 ns edge of a
# long wire (run int-3b), so the gate, the two registers that feed it and the rx_clk
# test-mode mux go beside the two pads, where global placement left them 800 um away
# with the rest of the receiver. Repair then buffers their inputs, which have a whole
# rx_clk or core_clk cycle; detailed placement legalizes them where they are put here.
set block [ord::get_db_block]

proc ready_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# The driving instance of a net, through buffers
proc ready_source { net } {
  while { 1 } {
    set driver [ready_driver $net]
    if { $driver eq "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set pad [$block findInst u_pad_rx_ready]
if { $pad eq "NULL" } {
  utl::error FLW 983 "No rx_ready pad."
}
set pad_pin [$pad findITerm c2p]
set gate [ready_source [$pad_pin getNet]]
if { $gate eq "NULL" || ![string match sg13g2_nor2* [[$gate getMaster] getName]] } {
  utl::error FLW 984 "The rx_ready pad is not driven by the force gate."
}
set registers {}
foreach iterm [$gate getITerms] {
  if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
    set source [ready_source [$iterm getNet]]
    if { $source eq "NULL" || ![string match sg13g2_sdf* [[$source getMaster] getName]] } {
      utl::error FLW 985 "Input [[$iterm getMTerm] getName] of the force gate is not driven by a register."
    }
    lappend registers $source
  }
}
set ready "NULL"
foreach register $registers {
  if { [string match *ready_reg* [$register getName]] } {
    set ready $register
  }
}
if { $ready eq "NULL" } {
  utl::error FLW 986 "The force gate is not fed by the rx_ready register."
}
set mux [ready_source [[$ready findITerm CLK] getNet]]
if { $mux eq "NULL" || ![string match *rx_clk_mux* [$mux getName]] } {
  utl::error FLW 987 "The rx_ready register is not clocked from the rx_clk mux."
}

# The place: the core's west edge beside the pad pin, above the frame SRAM and its halo
set core [$block getCoreArea]
set pin_box [$pad_pin getBBox]
set x [expr {[$core xMin] + [ord::microns_to_dbu 1.0]}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row [ord::microns_to_dbu 3.78]
set halo [ord::microns_to_dbu 22.0]
set moved 1
while { $moved } {
  set moved 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo &&
         $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo } {
      set y [expr {[$box yMax] + $halo + $row}]
      set moved 1
    }
  }
}

# Gate nearest the pad, the rx_ready register and the mux beside it, the force
# register above
set step [ord::microns_to_dbu 18.0]
set places [list [list $gate $x $y] [list $ready [expr {$x + $step / 3}] [expr {$y + $row}]] \
  [list $mux [expr {$x + $step + $step / 3}] [expr {$y + $row}]]]
foreach register $registers {
  if { $register ne $ready } {
    lappend places [list $register $x [expr {$y + 2 * $row}]]
  }
}
foreach place $places {
  lassign $place inst px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  utl::info FLW 988 [format "%s placed at (%.1f, %.1f) um beside the rx_ready pad." [$inst getName] \
    [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
}
