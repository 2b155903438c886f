set mode mbist

# CLOCK
create_clock -name clk -period 833.3 [get_ports clk]

# TEST PORTS
# Scan is idle while BIST runs, so the SE pins and clock gate enables stay at 0.
set_case_analysis 0 [get_ports scan_en]

# BIST SELECT
# BIST owns every bank in this mode, so the input muxes time its side only.
source constraints/bist_select.tcl
hold_bist_select u_mbist.active_q

source constraints/prx_slice_common.tcl
