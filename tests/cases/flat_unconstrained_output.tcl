# One host data bit loses its output budget, so it becomes an unconstrained
# endpoint.
unset_output_delay -clock clk [get_ports {host_tdata[0]}]
puts "case: host_tdata\[0\] has no output delay"
