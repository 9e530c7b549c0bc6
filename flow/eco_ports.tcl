# ECO step: the rx_ready output path
# The output pad takes 3.57 ns of the 4.75 ns that the link leaves after its 9.6 ns
# budget and the uncertainty (run int-2). On int-3b the placer had left the gate in front
# of the pad about a millimetre away, so the gate drove 178 fF into a buffer beside the
# pad (1.38 ns for the two). The register, the gate and the core register that forces
# rx_ready low are moved to the core edge in front of the pad, the gate drives the pad
# directly, and the register and gate take their strongest variants. Sourced by
# flow/eco.tcl before timing repair, with the design loaded and its cells locked; the
# moved cells are freed for detailed placement.

set block [ord::get_db_block]
set pad [get_cells u_pad_rx_ready]
if { [llength $pad] != 1 } {
  utl::error FLW 961 "No rx_ready output pad."
}
set pad_input [get_pins [get_full_name $pad]/c2p]
proc rx_ready_driver { pad_input } {
  set driver [get_pins -of_objects [get_nets -of_objects $pad_input] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    utl::error FLW 962 "The rx_ready pad input has [llength $driver] drivers."
  }
  return [get_cells -of_objects $driver]
}

# Buffer in front of the pad
set driver_cell [rx_ready_driver $pad_input]
if { [string match sg13g2_buf_* [get_property $driver_cell ref_name]] } {
  set buffer_name [get_full_name $driver_cell]
  utl::info FLW 963 "Removing $buffer_name ([get_property $driver_cell ref_name]) in front of the rx_ready pad."
  remove_buffers $buffer_name
  set driver_cell [rx_ready_driver $pad_input]
}

# Cells of the path
set register [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*" u_core/u_link_rx/ready_reg*]
set force [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*" u_core/u_link_rx/force_low*]
if { [llength $register] != 1 || [llength $force] != 1 } {
  utl::error FLW 964 "Expected one rx_ready register and one force register, found [llength $register] and [llength $force]."
}
set upsize { sg13g2_nor2b_1 sg13g2_nor2b_2 sg13g2_and2_1 sg13g2_and2_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 }
foreach cell [list $driver_cell $register] {
  set master [get_property $cell ref_name]
  if { [dict exists $upsize $master] } {
    replace_cell $cell [dict get $upsize $master]
  }
}

# Placement at the pad
# The pad's core-side pin lies beyond the core ring, so the cells go to the core edge
# level with it, one row apart, and detailed placement finds their sites.
lassign [[sta::sta_to_db_pin $pad_input] getAvgXY] found pin_x pin_y
if { !$found } {
  utl::error FLW 966 "The rx_ready pad input has no pin shape."
}
set core [$block getCoreArea]
set x [expr {max([$core xMin], min([$core xMax], $pin_x)) + [ord::microns_to_dbu 5]}]
set y [expr {max([$core yMin], min([$core yMax], $pin_y))}]
set row [ord::microns_to_dbu 3.78]

# A macro in front of the pad (the frame SRAM at the south-west) pushes the cells above
# it, clear of its 20 um halo.
set halo [ord::microns_to_dbu 20]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { $x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo &&
       $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo } {
    set y [expr {[$box yMax] + $halo + $row}]
  }
}
set offset 0
foreach cell [list $driver_cell $register $force] {
  set inst [sta::sta_to_db_inst $cell]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $offset}]
  set offset [expr {$offset + $row}]
}
utl::info FLW 965 [format "rx_ready path: %s (%s) drives the pad; it, %s (%s) and %s moved to (%.1f, %.1f) um." \
  [get_full_name $driver_cell] [get_property $driver_cell ref_name] \
  [get_full_name $register] [get_property $register ref_name] [get_full_name $force] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
