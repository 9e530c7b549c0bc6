# Board load on every output
set_load 5.0 [all_outputs]

# Board drivers
# A 3.3 V CMOS driver over a short trace gives edges of about 0.5 ns at the pad,
# inside the input pad's characterized range of 0.12 to 3.5 ns.
set_input_transition 0.5 [all_inputs]
