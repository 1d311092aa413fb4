# a budget on a port that the design lacks, and an exception on a pin that does not exist
set_input_delay 1.0 -clock clk [get_ports hdr_rx2_valid]
set_false_path -through [get_pins u_pipe/missing_pin]
