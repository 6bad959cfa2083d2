# Bad hand-off constraints: an output delay on a port that the slice does not have
set_output_delay 100 -clock [get_clocks clk] [get_ports req4_credit]
