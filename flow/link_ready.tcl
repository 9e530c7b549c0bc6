# rx_ready output stage at its pad
# rx_ready leaves the rx_ready register through the force gate (synthesized as a NOR that
# holds it low from the core) and the 16 mA pad into 5 pF, within 5.2 ns of the rx_clk
# pin. The pad takes 3.4 ns of that with a sharp input edge and 3.9 ns with the 0.52 ns
# edge of a long wire (run int-3b), so the gate, the two registers that feed it and the
# rx_clk test-mode mux go beside the two pads, where global placement left them 800 um
# away with the rest of the receiver. Repair then buffers their inputs, which have a
# whole rx_clk or core_clk cycle; detailed placement legalizes them where they are put
# here.
set block [ord::get_db_block]

proc ready_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc net_loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
foreach iterm [$gate getITerms] {
  if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
    if { [ready_source [$iterm getNet]] eq $ready } {
      set ready_net [$iterm getNet]
    } else {
      set force_net [$iterm getNet]
      set force [ready_source $force_net]
    }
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

# Far loads
# Both registers' other loads lie 800 um away in the receiver (0.22 pF and a 1.1 ns edge
# on the force bit in run int-4), so they go behind a buffer beside each register.
set far_buffers [list $force_net $force rx_ready_force_far 2 $ready_net $ready rx_ready_far 3]
foreach {net register name offset} $far_buffers {
  set box [$register getBBox]
  set far_loads {}
  foreach iterm [net_loads_of $net] {
    lassign [iterm_location $iterm] lx ly
    if { abs($lx - [$box xMin]) + abs($ly - [$box yMin]) > [ord::microns_to_dbu 50.0] } {
      lappend far_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if { [llength $far_loads] > 0 } {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $far_loads \
      -location [list [ord::dbu_to_microns [expr {$x + $step}]] [ord::dbu_to_microns [expr {$y + $offset * $row}]]] \
      -buffer_name $name -net_name $name
    utl::info FLW 1000 "[llength $far_loads] far loads of [$net getName] behind $name."
  }
}

# Output stage
# The NOR's rising edge through two series devices and the buffer behind it took 0.45 ns
# of the path at the slow corner (run int-4, sign-off at -0.068 ns). The stage becomes a
# NAND of the register and the inverted force bit, with an inverter that drives the pad:
# the same function with one stage less, about 0.17 ns faster. Repair leaves the two
# cells and their nets alone.
set stage_cells {}
set stage_nets {}
set net [$pad_pin getNet]
while { 1 } {
  set driver [ready_driver $net]
  set inst [$driver getInst]
  if { $inst eq $gate } {
    break
  }
  if { [llength [net_loads_of $net]] != 1 } {
    utl::error FLW 996 "[$net getName] between the force gate and the rx_ready pad has more than one load."
  }
  lappend stage_cells $inst
  set net [[$inst findITerm A] getNet]
  lappend stage_nets $net
}
set gate_net [[$gate findITerm Y] getNet]
if { [llength [net_loads_of $gate_net]] != 1 } {
  utl::error FLW 997 "The force gate's output [$gate_net getName] has more than one load."
}
lappend stage_cells $gate
set pad_net [$pad_pin getNet]
foreach inst $stage_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      $iterm disconnect
    }
  }
}
foreach inst $stage_cells {
  set name [$inst getName]
  odb::dbInst_destroy $inst
  utl::info FLW 998 "$name taken out of the rx_ready output stage."
}
foreach net [lsort -unique [concat $stage_nets $gate_net]] {
  if { $net ne $pad_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

set db [ord::get_db]
set force_inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] rx_ready_force_n]
set nand [odb::dbInst_create $block [$db findMaster sg13g2_nand2_2] rx_ready_nand]
set pad_driver [odb::dbInst_create $block [$db findMaster sg13g2_inv_8] rx_ready_driver]
set force_n_net [odb::dbNet_create $block rx_ready_force_n]
set nand_net [odb::dbNet_create $block rx_ready_nand]
[$force_inverter findITerm A] connect $force_net
[$force_inverter findITerm Y] connect $force_n_net
[$nand findITerm A] connect $ready_net
[$nand findITerm B] connect $force_n_net
[$nand findITerm Y] connect $nand_net
[$pad_driver findITerm A] connect $nand_net
[$pad_driver findITerm Y] connect $pad_net
foreach place [list [list $pad_driver $x $y] [list $nand [expr {$x + $step / 3}] $y] \
                    [list $force_inverter [expr {$x + 2 * $step / 3}] $y]] {
  lassign $place inst px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  utl::info FLW 999 [format "%s (%s) placed at (%.1f, %.1f) um beside the rx_ready pad." [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
}
# global_connect leaves cells marked dont_touch alone, so the new cells get their
# supplies here, before the mark.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if { $vdd eq "NULL" || $vss eq "NULL" } {
  utl::error FLW 1006 "No VDD or VSS net for the rx_ready output stage."
}
foreach inst [list $force_inverter $nand $pad_driver] {
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { $iterm connect $vdd }
      GROUND { $iterm connect $vss }
    }
  }
}
foreach inst [list $nand $pad_driver] {
  $inst setDoNotTouch 1
}
foreach net [list $nand_net $pad_net] {
  $net setDoNotTouch 1
}
