set mode func

# CLOCK
create_clock -name clk -period 833.3 [get_ports clk]

# TEST PORTS
# Scan is idle in func mode, so the SE pins and clock gate enables stay at 0.
set_case_analysis 0 [get_ports scan_en]

source constraints/prx_slice_common.tcl
