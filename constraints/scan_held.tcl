# Scan paths with scan_en held low
# With scan_en at 0, SCE is 0 at every scan flop, since nothing but scan_en and
# its buffers drives SCE, the clock divider's tie-low aside
# (scripts/check_scan_enable.tcl), so SCD never reaches Q. The kit's scan flop
# still checks SCD whatever SCE is.

# Clock group of a clock: core_clk and core_div2_clk are timed as one source
proc scan_group { clock } {
    expr { $clock in {core_clk core_div2_clk} ? "core" : $clock }
}

# Clock groups of the chain element that drives an SCD pin
# The walk goes back through buffers and delay cells to a flop, a lockup latch
# or the rx_data pad of a chain's scan input. A pin that it cannot place is
# left timed.
proc scan_launch_groups { pin } {
    while { 1 } {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if { [llength $drivers] != 1 } {
            return {}
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        if { ![regexp {^sg13g2_(buf|dlygate4sd[123])_} $master] } {
            break
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    if { [string match sg13g2_IOPad* $master] } {
        return [expr { [string match {*u_pad_rx_data*} [get_full_name $cell]] ? "rx_clk" : {} }]
    }
    set groups {}
    foreach cell_pin [get_pins -of_objects $cell] {
        if { [get_property $cell_pin lib_pin_name] in {CLK GATE_N} } {
            foreach clock [get_property $cell_pin clocks] {
                lappend groups [scan_group [get_full_name $clock]]
            }
        }
    }
    return [lsort -unique $groups]
}

# SCD pins sorted by the clock groups that launch and capture them
# Each pin has one chain element in front of it, so the exceptions can name
# pins alone. A -from clock with lists this long makes every tag the timer
# prints spell out ten thousand pins, and sign-off's clock reports crawl.
array unset scan_pins
foreach capture {core_clk core_div2_clk rx_clk spi_clk} {
    foreach pin [all_registers -clock [get_clocks $capture] -data_pins] {
        if { ![string match */SCD [get_full_name $pin]] } {
            continue
        }
        set launch [scan_launch_groups $pin]
        if { [llength $launch] == 1 } {
            lappend scan_pins($launch,[scan_group $capture]) $pin
        }
    }
}

# Within one clock group the scan paths are cut
set_false_path -to $scan_pins(core,core)
set_false_path -to $scan_pins(rx_clk,rx_clk)
set_false_path -to $scan_pins(spi_clk,spi_clk)

# Between asynchronous clocks a scan path keeps a bound, like the crossings, and
# its hold is cut. SCD is never sampled here, so the bound only keeps the path
# constrained and its value is free. From the receive side it is two rx_clk
# periods. The chains' scan inputs on rx_data start 9.6 ns into it, and their
# hold in shift needs about 1.4 ns of delay cells at the fast corner, 3 ns at the
# slow one, which one period does not leave (-1.09 ns in a first try, int-6).
set_max_delay -ignore_clock_latency 29.5928 -to $scan_pins(rx_clk,core)
set_false_path -hold -to $scan_pins(rx_clk,core)

# From the core clocks into the receive and SPI domains, one core period
set_max_delay -ignore_clock_latency $crossing_bound -to [concat $scan_pins(core,rx_clk) $scan_pins(core,spi_clk)]
set_false_path -hold -to [concat $scan_pins(core,rx_clk) $scan_pins(core,spi_clk)]

# From the SPI domain into the link output domain, one core period
set_max_delay -ignore_clock_latency $crossing_bound -to $scan_pins(spi_clk,core)
set_false_path -hold -to $scan_pins(spi_clk,core)
