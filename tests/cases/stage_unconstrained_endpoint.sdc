# One sector data bit loses its output budget, so it becomes an unconstrained endpoint.
unset_output_delay -clock clk [get_ports {sec_data[0]}]
