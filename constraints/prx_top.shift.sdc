set mode shift

# CLOCK
create_clock -name test_clk -period 10000 [get_ports test_clk]

# TEST PORTS
# The clock mux passes test_clk for shift and capture. scan_en stays free,
# so the enable, shift and capture paths are all timed.
set_case_analysis 1 [get_ports test_mode]

# clk is deselected by the clock mux in this mode and held still, so that
# its port needs no delay.
set_case_analysis 0 [get_ports clk]

source constraints/prx_top_common.tcl
