# A budget on a misspelled port matches nothing.
set_input_delay 390 -clock clk [get_ports dec_valid_q]
