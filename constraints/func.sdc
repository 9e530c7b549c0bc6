# Functional mode: link, SPI and core at speed
set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks_func.tcl

# Test pins
# Both are static in operation: the clock muxes pass the functional clocks,
# the divider drives core_div2_clk and the resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/board.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/ports_link.tcl
source $constraints_dir/ports_spi.tcl
source $constraints_dir/reset.tcl
source $constraints_dir/crossings.tcl

# Scan paths
# The flow reads this file through its own variant with scan_en free, and there
# it repairs hold on the shift paths of each domain. The exceptions that hold
# only while scan_en is 0 are therefore read by sign-off alone, which names the
# mode it times.
if { [info exists ::env(SIGNOFF_MODE)] } {
    source $constraints_dir/scan_held.tcl
}
