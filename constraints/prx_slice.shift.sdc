set mode shift

# CLOCK
# At the slice the test clock arrives on the clk port.
create_clock -name test_clk -period 10000 [get_ports clk]

source constraints/prx_slice_common.tcl
