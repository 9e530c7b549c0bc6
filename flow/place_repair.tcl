# Setup repair at placement
# The stock placement stage repairs only slew and capacitance, which leaves weak drivers on the
# working store's select nets and the accumulator's control. Sizing them here, with ideal clocks,
# is the repair that the clock tree stage would do, done before the cells are legalized.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
# Antenna diodes at the SRAM and pad pins, which detailed placement then legalizes with the
# other cells; flow/supply_connect.tcl joins their supply pins after it
source [file join [file dirname [info script]] block_diodes.tcl]
