# Before the clock tree
source [file join [file dirname [info script]] clock_taps.tcl]
detach_sram_clocks
set ::clock_root [buffer_clock_pad u_pad_clk sg13g2_buf_16]

# Falling-edge registers
# The tree step clones the clock inverters next to their registers; run here, the clones
# leave the core net with the rest.
repair_clock_inverters
split_falling_sinks $::clock_root sg13g2_buf_16
global_connect

# Wire parasitics of the slow and fast corners as sign-off reads them
source [file join [file dirname [info script]] set_rc.tcl]
