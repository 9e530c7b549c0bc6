# A deliberately broken copy of the final netlist: the NAND2 in front of the D
# pin of one scan flop (the first by name) becomes a NOR2. The chains stay
# whole, so the flush passes, and the scan capture simulation must fail on
# that flop's chain.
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
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
    lappend flops [list [$inst getName] $inst]
  }
}
set victim ""
foreach entry [lsort -index 0 $flops] {
  set net [[[lindex $entry 1] findITerm D] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_nand2_1" } {
    continue
  }
  set gate [$driver getInst]
  set victim [lindex $entry 0]
  break
}
if { $victim eq "" } {
  puts "FAIL setup: no flop with a NAND2 in front of D"
  exit 1
}

$gate swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]
puts "[$gate getName] in front of $victim is now a NOR2"
write_verilog $::env(BAD_NETLIST)
