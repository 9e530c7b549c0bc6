# Liberty model of the chip at its pads, for the one corner whose libraries are loaded
# Each corner needs a session of its own: with several loaded, the fast model takes the
# slow corner's clock-to-output delays.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

# Functional constraints
# They add their scan-path exceptions only when a mode is named, as in sign-off.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Scan data pins
# In operation scan_en is 0, so a scan data pin never reaches its flop. Without
# this the chain inputs on rx_data would carry setup arcs against clk.
set_false_path -to [get_pins */SCD]

# Port slack
# Once with the derates, as sign-off times the ports, and once without, as the
# model is written, so that a timing run on the model can be held to the second.
set slack_file [open $::env(PORT_SLACK) w]
proc report_port_slack { derates name direction ports } {
    foreach {check delay} {setup max hold min} {
        set worst {}
        foreach path [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if { $worst eq {} || $slack < $worst } {
                set worst $slack
            }
        }
        puts $::slack_file [format "%-8s %-9s %-5s %8.3f" $derates $name $check $worst]
    }
}
foreach derates {derated nominal} {
    if { $derates eq "nominal" } {
        unset_timing_derate
    }
    report_port_slack $derates link_in -from [get_ports {rx_sof rx_data[*]}]
    report_port_slack $derates rx_ready -to [get_ports rx_ready]
    report_port_slack $derates link_out -to [get_ports {tx_sof tx_data[*]}]
    report_port_slack $derates spi_in -from [get_ports {spi_cs_n spi_mosi}]
    report_port_slack $derates spi_out -to [get_ports spi_miso]
}
close $slack_file

# Forwarded clock
# tx_sof and tx_data count from tx_clk at its pin, which the model cannot express:
# it relates an output only to a clock defined on a port, and core_div2_clk is
# defined inside. tx_clk goes, or the model would relate tx_clk to itself.
delete_generated_clock [get_clocks tx_clk]

set corner $::env(CORNER)
write_timing_model -library_name mwf_chip_$corner -cell_name mwf_chip $::env(VIEWS)/mwf_chip_$corner.lib
