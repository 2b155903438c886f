set clock [get_clocks [expr {$mode eq "shift" ? "test_clk" : "clk"}]]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock $clock
}

# MARGINS
set_clock_uncertainty -setup 25 $clock
set_clock_uncertainty -hold 8 $clock
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival [get_name $clock]]

proc budget {delay inputs outputs} {
  upvar outside outside
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Decoders
budget 330 \
  [get_ports {dec?_valid dec?_data[*] dec?_tag[*] dec?_last}] \
  [get_ports {dec?_ready}]

# Requests
budget 375 [get_ports {req_valid req_data[*]}] [get_ports req_ready]

# Host
budget 415 [get_ports host_tready] \
  [get_ports {host_tvalid host_tdata[*] host_tkeep[*] host_tlast host_tid[*] host_tuser[*]}]

# Commands
budget 375 [get_ports cmd_ready] [get_ports {cmd_valid cmd_data[*]}]

# Scan
# Outside shift the chains carry no data. Their ports keep a 50 ps budget
# there, so that every path to and from them stays timed while the top's
# wires to slice 3, 500 um from the scan pins, keep the rest of the cycle.
set scan_inputs [get_ports {scan_in[*]}]
if {$mode eq "shift"} {
  set scan_inputs [get_ports {scan_en scan_in[*]}]
}
budget [expr {$mode eq "shift" ? 2000 : 50}] $scan_inputs [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted asynchronously and released through the synchronizer,
# so it has no hold requirement. Its setup is bounded to one period from
# the port, which brings the assertion to both synchronizer flops within a
# cycle. The bound ignores clock latency, so its launch is the ideal edge
# and not the registers' mean arrival.
set_input_delay -clock [get_name $clock] 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 833.3 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
