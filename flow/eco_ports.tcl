# ECO step: the rx_ready output path
# The output pad takes 3.57 ns of the 4.75 ns that the link leaves after its 9.6 ns
# budget and the uncertainty (run int-2), so the register, its gate and the wire to the
# pad get the fastest cells that fit, and no buffer sits in front of the pad. Sourced by
# flow/eco.tcl before timing repair, with the design loaded.

set pad [get_cells u_pad_rx_ready]
if { [llength $pad] != 1 } {
  utl::error FLW 961 "No rx_ready output pad."
}
set pad_input [get_pins [get_full_name $pad]/c2p]
set pad_net [get_nets -of_objects $pad_input]
set driver [get_pins -of_objects $pad_net -filter "direction == output"]
if { [llength $driver] != 1 } {
  utl::error FLW 962 "The rx_ready pad input has [llength $driver] drivers."
}

# Buffer in front of the pad
# Placement repair put a buffer between the gate and the pad. The gate drives the pad
# directly instead, since the pad's input is 37 fF and the buffer only adds its delay.
set driver_cell [get_cells -of_objects $driver]
set driver_master [get_property $driver_cell ref_name]
if { [string match sg13g2_buf_* $driver_master] } {
  set buffer_name [get_full_name $driver_cell]
  utl::info FLW 963 "Removing $buffer_name ($driver_master) in front of the rx_ready pad."
  remove_buffers $buffer_name
  set driver [get_pins -of_objects [get_nets -of_objects $pad_input] -filter "direction == output"]
  set driver_cell [get_cells -of_objects $driver]
  set driver_master [get_property $driver_cell ref_name]
}

# Gate and register
# The gate that masks rx_ready while the core forces it low, and the register behind it,
# take their strongest variants.
set upsize { sg13g2_nor2b_1 sg13g2_nor2b_2 sg13g2_and2_1 sg13g2_and2_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 }
if { [dict exists $upsize $driver_master] } {
  replace_cell $driver_cell [dict get $upsize $driver_master]
}
set register [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*" u_core/u_link_rx/ready_reg*]
if { [llength $register] != 1 } {
  utl::error FLW 964 "Expected one rx_ready register, found [llength $register]."
}
set register_master [get_property $register ref_name]
if { [dict exists $upsize $register_master] } {
  replace_cell $register [dict get $upsize $register_master]
}
utl::info FLW 965 [format "rx_ready path: %s (%s) drives the pad, register %s is %s." \
  [get_full_name $driver_cell] [get_property $driver_cell ref_name] \
  [get_full_name $register] [get_property $register ref_name]]
