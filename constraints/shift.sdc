# Scan shift mode: every register on clk at 25 MHz
set constraints_dir [file dirname [file normalize [info script]]]

create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test pins
# test_mode gives every register clk through the clock muxes, bypasses the
# divider and takes every reset straight from rst_n. scan_en shifts the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/board.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/ports_test.tcl

# Forwarded clock
# With the divider bypassed, tx_clk carries clk itself and falls inside the
# tester's window, at the strobe in one corner and before it in another. The
# tester therefore masks tx_clk, and only its hold check is kept.
set_false_path -setup -to [get_ports tx_clk]
