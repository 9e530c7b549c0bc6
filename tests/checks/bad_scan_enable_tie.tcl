# A deliberately broken copy of the placed layout: one flop besides the clock
# divider takes its scan enable from the divider's tie-low cell. The scan enable
# check must fail on it alone.
read_db $::env(ODB)
set block [ord::get_db_block]

proc driver_master { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set low ""
set victim ""
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if { $sce eq "NULL" || [$sce getNet] eq "NULL" } {
    continue
  }
  if { [driver_master [$sce getNet]] eq "sg13g2_tielo" } {
    set low [$sce getNet]
  } elseif { $victim eq "" } {
    set victim $inst
  }
}
if { $low eq "" || $victim eq "" } {
  puts "FAIL setup: no scan enable on a tie-low cell, or no other scan flop"
  exit 1
}

[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $low
puts "scan enable of [$victim getName] taken from [$low getName]"

unset ::env(ODB)
source [file join [file dirname [info script]] ../../scripts/check_scan_enable.tcl]
