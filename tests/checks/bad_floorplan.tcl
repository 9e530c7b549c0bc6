# A deliberately broken copy of the placed chip: bank 3 is turned to R0 and
# moved 40 um off its core edge. The floorplan check must fail on it.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string first "g_bank\[3\].u_bank/" [string map {\\ {}} [$inst getName]]] >= 0 } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {[$box xMin] + 80000}] [$box yMin]
  }
}
write_db $::env(BAD_ODB)
