set mode func

# CLOCK
create_clock -name clk -period 833.3 [get_ports clk]

# TEST PORTS
# The clock mux passes clk and scan is idle in func mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# test_clk is deselected by the clock mux in this mode and held still, so
# that its port needs no delay.
set_case_analysis 0 [get_ports test_clk]

source constraints/prx_top_common.tcl
