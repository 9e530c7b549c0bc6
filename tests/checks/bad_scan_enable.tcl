# A deliberately broken copy of the stitched netlist: the 100th flop from the
# end of chain 7 has its scan enable tied low, so it takes its functional input
# in shift. The chain still traces whole, and the scan shift simulation must
# fail on chain 7 alone.
read_db $::env(ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. flow net_names.tcl]
rename_nets_named_as_instances $block

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

foreach inst [$block getInsts] {
  if { [string match {*g_scan?7?.u_scan_mux} [string map {\\ {}} [$inst getName]]] } {
    set net [[$inst findITerm A1] getNet]
  }
}
set count 0
while { $count < 100 } {
  set source [[driver_of $net] getInst]
  set master [[$source getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr count
    set victim $source
    set net [[$source findITerm SCD] getNet]
  } elseif { [string match sg13g2_dllrq* $master] } {
    set net [[$source findITerm D] getNet]
  } else {
    set net [[$source findITerm A] getNet]
  }
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_scan_enable_tie]
set low [odb::dbNet_create $block bad_scan_enable_low]
[$tie findITerm L_LO] connect $low
[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $low
puts "scan enable of [$victim getName] tied low"
write_verilog $::env(BAD_NETLIST)
