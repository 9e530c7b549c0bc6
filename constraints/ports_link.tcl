# Host link in
set rx_inputs [get_ports {rx_sof rx_data[*]}]
set_input_delay -clock rx_clk -max 9.6 $rx_inputs
set_input_delay -clock rx_clk -min 0.0 $rx_inputs

set_output_delay -clock rx_clk -max 9.6 [get_ports rx_ready]
set_output_delay -clock rx_clk -min 0.0 [get_ports rx_ready]

# Link out
set tx_outputs [get_ports {tx_sof tx_data[*]}]
set_output_delay -clock tx_clk -max 9.6 $tx_outputs
set_output_delay -clock tx_clk -min 0.0 $tx_outputs
