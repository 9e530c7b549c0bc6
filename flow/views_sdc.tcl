# Constraints of one mode, written out flat against the final netlist
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS)/mwf_chip_$mode.sdc
