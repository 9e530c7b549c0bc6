# Read the LEF abstract and one corner's Liberty model back, and time the chip's
# ports on a board that holds nothing but the model

# Abstract
read_lef -tech $::env(TECH_LEF)
read_lef $::env(VIEWS)/mwf_chip.lef
set master [[ord::get_db] findMaster mwf_chip]
set lef_pins {}
set lef_signal_pins 0
foreach mterm [$master getMTerms] {
    lappend lef_pins [$mterm getName]
    if { [$mterm getSigType] eq "SIGNAL" } {
        incr lef_signal_pins
    }
}
puts [format "INFO lef_size %.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]]]

set status 0
if { $lef_signal_pins != $::env(SIGNAL_PINS) } {
    puts "FAIL lef_pins $lef_signal_pins signal pins against $::env(SIGNAL_PINS)"
    set status 1
} else {
    puts "PASS lef_pins [llength $lef_pins] pins, $lef_signal_pins of them signals"
}

# Model on a board
set corner $::env(CORNER)
read_liberty $::env(VIEWS)/mwf_chip_$corner.lib
set board [file join $::env(WORK) mwf_board.v]
set file [open $board w]
puts $file {module mwf_board (clk, rst_n, test_mode, scan_en, spi_sclk, spi_cs_n, spi_mosi, spi_miso,
  rx_clk, rx_sof, rx_data, rx_ready, tx_clk, tx_sof, tx_data);
  input clk, rst_n, test_mode, scan_en, spi_sclk, spi_cs_n, spi_mosi, rx_clk, rx_sof;
  input [15:0] rx_data;
  output spi_miso, rx_ready, tx_clk, tx_sof;
  output [15:0] tx_data;
  mwf_chip u_chip (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .rx_clk(rx_clk), .rx_sof(rx_sof), .rx_data(rx_data), .rx_ready(rx_ready),
    .tx_clk(tx_clk), .tx_sof(tx_sof), .tx_data(tx_data));
endmodule}
close $file
read_verilog $board
link_design mwf_board

# Bus ports are listed both whole and by bit; the bits are compared.
set model_ports {}
foreach port [get_lib_pins mwf_chip_$corner/mwf_chip/*] {
    lappend model_ports [get_full_name $port]
}
set model_pins {}
foreach name $model_ports {
    if { [llength [lsearch -all -glob $model_ports "$name\\\[*"]] == 0 } {
        lappend model_pins $name
    }
}
if { [lsort $model_pins] ne [lsort $lef_pins] } {
    puts "FAIL model_pins the model has [llength $model_pins] pins and the LEF [llength $lef_pins], or their names differ"
    set status 1
} else {
    puts "PASS model_pins [llength $model_pins] pins, as in the LEF"
}

# Board constraints
# The chip's own, without the derates, which the model leaves out
create_clock -name core_clk -period 7.3982 [get_ports clk]
create_clock -name rx_clk -period 14.7964 [get_ports rx_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 0.444 [get_clocks rx_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
source constraints/board.tcl
set_input_delay -clock rx_clk -max 9.6 [get_ports {rx_sof rx_data[*]}]
set_input_delay -clock rx_clk -min 0.0 [get_ports {rx_sof rx_data[*]}]
set_output_delay -clock rx_clk -max 9.6 [get_ports rx_ready]
set_output_delay -clock rx_clk -min 0.0 [get_ports rx_ready]
source constraints/ports_spi.tcl

# The force gate's path from core_clk to rx_ready has a bound inside the chip that
# the model cannot carry, so only the rx_clk register path is compared.
set_false_path -from [get_clocks core_clk] -to [get_ports rx_ready]

# Port slack against the full layout
set expected [dict create]
set file [open $::env(PORT_SLACK)]
foreach line [split [read $file] "\n"] {
    if { [lindex $line 0] eq "nominal" } {
        dict set expected [lindex $line 1],[lindex $line 2] [lindex $line 3]
    }
}
close $file

# The model gives each output the clock-to-output delay of its latest path, so its
# output hold reads a few tens of picoseconds better than the layout's.
set tolerance 0.05
foreach {name direction ports} [list link_in -from [get_ports {rx_sof rx_data[*]}] \
                                     rx_ready -to [get_ports rx_ready] \
                                     spi_in -from [get_ports {spi_cs_n spi_mosi}] \
                                     spi_out -to [get_ports spi_miso]] {
    foreach {check delay} {setup max hold min} {
        set worst {}
        foreach path [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if { $worst eq {} || $slack < $worst } {
                set worst $slack
            }
        }
        set layout [dict get $expected $name,$check]
        set line [format "model_%s_%s_%s %.3f ns on the model, %.3f ns on the layout" \
            $name $check $corner $worst $layout]
        if { $worst eq {} || abs($worst - $layout) > $tolerance } {
            puts "FAIL $line"
            set status 1
        } else {
            puts "PASS $line"
        }
    }
}
exit $status
