# Scan capture mode: the launch and capture pulses at the functional period
set constraints_dir [file dirname [file normalize [info script]]]

create_clock -name core_clk -period 7.3982 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test pins
# test_mode gives every register clk through the clock muxes, bypasses the
# divider and takes every reset straight from rst_n. scan_en is low between
# the shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/board.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/ports_test.tcl

# Tester inputs
# The tester holds every input steady around the launch and capture pulses.
# It changes inputs only in shift cycles, at most 16 ns after a clk edge and
# one 40 ns shift period before the launch pulse, so input paths are bounded
# to that period instead of the capture period. rx_clk and spi_sclk reach only
# the clock muxes' unused inputs here.
set_max_delay -ignore_clock_latency 40.0 -from $tester_inputs

# Tester outputs
# The tester masks every output around the launch and capture pulses and
# strobes outputs only in shift cycles, so no output is timed for setup here.
set_false_path -setup -to $tester_outputs
