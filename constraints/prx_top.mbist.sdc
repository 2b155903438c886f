set mode mbist

# CLOCK
create_clock -name clk -period 833.3 [get_ports clk]

# TEST PORTS
# The clock mux passes clk and scan is idle while BIST runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# test_clk is deselected by the clock mux in this mode and held still, so
# that its port needs no delay.
set_case_analysis 0 [get_ports test_clk]

# BIST SELECT
# BIST owns every macro in this mode, so the input muxes time its side only.
# In a flat netlist the slices' own controllers are held the same way. At
# the top they are hardened, and their timing views carry no select.
source constraints/bist_select.tcl
hold_bist_select u_mbist.active_q
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {[llength [get_nets -quiet $slice/u_mbist.active_q]]} {
    hold_bist_select $slice/u_mbist.active_q
  }
}

source constraints/prx_top_common.tcl
