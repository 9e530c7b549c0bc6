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

# Scan paths
# scan_en is held at 0 for the launch and capture pulses, so SCE is 0 at every
# scan flop and SCD never reaches Q (see scan_held.tcl). The shift mode times
# these paths at the shift period.
set_false_path -to [get_pins */SCD]

# Tester inputs
# The tester changes inputs only in shift cycles, at most 16 ns after a clk
# edge and a whole shift period before the launch pulse, so their paths get
# that period instead of the capture period.
set_max_delay -ignore_clock_latency 40.0 -from $tester_inputs

# Tester outputs
# The tester masks every output around the launch and capture pulses and
# strobes them only in shift cycles, where the shift mode times them.
set_false_path -setup -to $tester_outputs
