# Netlist of a stitched database for the scan shift simulation
# Usage: openroad -exit -no_init scripts/scan_shift_netlist.tcl with env ODB and NETLIST.
foreach name {ODB NETLIST} {
  if { ![info exists ::env($name)] } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
source [file join [file dirname [info script]] .. flow net_names.tcl]
puts "[rename_nets_named_as_instances [ord::get_db_block]] nets named as instances renamed"
write_verilog $::env(NETLIST)
