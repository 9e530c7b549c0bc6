# Setup repair at placement
# The stock placement stage repairs only slew and capacitance, which leaves weak drivers on the
# working store's select nets and the accumulator's control. Sizing them here, with ideal clocks,
# is the repair that the clock tree stage would do, done before the cells are legalized.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
