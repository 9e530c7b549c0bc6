# A deliberately broken copy of the final layout: one flop takes its scan
# enable from the test_mode pad instead of scan_en. The scan enable check must
# fail on it.
read_db $::env(ODB)
set block [ord::get_db_block]

set pad [$block findInst u_pad_test_mode]
set test_mode_net [[$pad findITerm p2c] getNet]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCE] ne "NULL" } {
    set victim $inst
    break
  }
}
[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $test_mode_net
puts "scan enable of [$victim getName] taken from test_mode"

unset ::env(ODB)
source [file join [file dirname [info script]] ../../scripts/check_scan_enable.tcl]
